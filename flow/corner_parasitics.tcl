# Extracted parasitics for each corner, as sign-off reads them

# Sign-off extracts the routed layout once with the kit's rules and the kit's via resistances, and
# times the slow corner with 1.12 times the capacitance and the fast one with 0.88 times it, the
# resistances as extracted. Do the same here: extract, write the nominal SPEF into folder, and read
# a copy for each corner whose capacitance unit carries the factor. The files are deleted once read.
proc hsu_corner_parasitics {rules folder} {
  set factors {slow 1.12 fast 0.88}
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  file mkdir $folder
  set nominal [file join $folder nominal.spef]
  write_spef $nominal
  set unit [exec grep -m1 {^\*C_UNIT} $nominal]
  if {$unit ne "*C_UNIT 1 PF"} {
    error "corner parasitics: $nominal has '$unit', expected '*C_UNIT 1 PF'"
  }
  dict for {corner factor} $factors {
    set scaled [file join $folder $corner.spef]
    exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $factor PF/" $nominal > $scaled
    if {[exec grep -m1 {^\*C_UNIT} $scaled] ne "*C_UNIT $factor PF"} {
      error "corner parasitics: $scaled did not take the factor $factor"
    }
    read_spef -corner $corner $scaled
    puts "corner parasitics: $corner corner read $scaled, capacitance times $factor"
    file delete $scaled
  }
  file delete $nominal
}
