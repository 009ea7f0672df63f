# Wire estimates from the extraction rules

# Read the kit's extraction rules, so that the estimates of the repairs behind the tree and at global
# route foretell the extracted wires. With the layer values of the kit alone, global route read setup
# 0.36 ns better than the rules did, and the routed layout lost that margin after extraction.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# Give the vias the kit's resistance
source [file join [file dirname [info script]] via_resistance.tcl]
