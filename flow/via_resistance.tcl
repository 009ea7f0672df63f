# Cut resistances of the kit

# Give every cut layer the resistance of the technology LEF again, in the estimates (kilohms) and in
# the database (ohms). The platform's wire values set each via to a tenth of it, so the repairs saw
# routed paths up to 0.9 ns faster than sign-off's extraction, which takes the kit's value.
proc hsu_restore_cut_resistances {} {
  set path $::env(TECH_LEF)
  set channel [open $path]
  set found {}
  set layer ""
  set cut 0
  while {[gets $channel line] >= 0} {
    regsub {#.*} $line {} line
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set found $layer $ohms
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
      set cut 0
    }
  }
  close $channel
  if {![dict size $found]} {
    error "no cut resistance in $path"
  }
  dict for {name ohms} $found {
    set tech_layer [[ord::get_db_tech] findLayer $name]
    if {$tech_layer eq "NULL" || $tech_layer eq ""} {
      error "the database has no layer $name"
    }
    set_layer_rc -via $name -resistance [expr {$ohms / 1000.0}]
    $tech_layer setResistance $ohms
  }
  puts "via resistance: [dict size $found] cut layers set to the kit's values"
}

hsu_restore_cut_resistances
