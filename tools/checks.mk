# Tool commands of the project's own checks

# Layout views of each stage
# $(1) stage, $(2) database
define stage_views
$(OWN_CHECKS)/$(1)/hsu.v: $(2)
	$$(call write_layout_netlist,$(2),$$@)

$(OWN_CHECKS)/$(1)/hsu.def: $(2)
	$$(call write_def,$(2),$$@)
endef

$(eval $(call stage_views,floorplan,$(FLOOR_DB)))
$(eval $(call stage_views,place,$(PLACE_DB)))
$(eval $(call stage_views,cts,$(CTS_DB)))
$(eval $(call stage_views,route,$(ROUTE_DB)))
$(eval $(call stage_views,final,$(FINAL_DB)))

# Four-state simulator
# The kit's cell models run without their timing, and every register starts unknown.
FOUR_STATE_SIMULATOR = $(POPPY) sim -nospecify --timescale 1ns/1ps --seed 1 --threads $(CHECK_THREADS) --top xstate_bench -f

# Testbench runs that record activity
# The same simulator runs the testbench on the netlist, and each run's plusargs follow the file list.
ACTIVITY_SIMULATOR = $(POPPY) sim -nospecify --timescale 1ns/1ps --seed 1 --threads $(CHECK_THREADS) --top $(BENCH_TOP) -f
