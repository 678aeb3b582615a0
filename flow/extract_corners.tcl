# The platform's estimates write their own via resistances into the database,
# and sign-off extracts with those of the technology LEF, so these are put back first.
proc restore_cut_resistances {} {
  set file [open $::env(TECH_LEF)]
  set lines [split [read $file] "\n"]
  close $file
  set cut 0
  foreach line $lines {
    if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      [[ord::get_db_tech] findLayer $name] setResistance $ohms
      set cut 0
    }
  }
}

# The rules hold the nominal corner, so each corner's file scales every
# capacitance by that corner's factor, as sign-off does.
proc extract_corners {prefix} {
  restore_cut_resistances
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
  write_spef ${prefix}_nominal.spef

  set file [open ${prefix}_nominal.spef]
  set text [read $file]
  close $file
  set unit [string first "*C_UNIT 1 PF" $text]
  if {$unit < 0} {
    error "no capacitance unit to scale in ${prefix}_nominal.spef"
  }
  foreach {corner factor} $::env(CORNER_CAPACITANCE) {
    set file [open ${prefix}_$corner.spef w]
    puts -nonewline $file [string replace $text $unit [expr {$unit + 11}] "*C_UNIT $factor PF"]
    close $file
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}

proc read_corner_spefs {prefix} {
  foreach {corner factor} $::env(CORNER_CAPACITANCE) {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}
