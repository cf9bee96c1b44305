# Slack of the paths that the ECO touches

# Report the paths that the change must not slow
# The beam ready inputs hold the top's worst setup slack, and the APB read data gains a register.
proc path_slacks {label} {
  global reports
  set out [open $reports/slack_$label.tsv w]
  puts $out "path\tscene\tsetup ps\thold ps"
  foreach path {beam_ready apb_read apb_error tap_idcode} {
    switch $path {
      beam_ready {
        set through [list -from [get_ports beam*_ready]]
      }
      apb_read {
        set through [list -to [get_pins u_apb.rdata_q*/D]]
      }
      apb_error {
        set through [list -to [get_pins u_apb.error_q*/D]]
      }
      tap_idcode {
        set through [list -to [get_pins u_tap.dr_shift*/D]]
      }
    }
    foreach scene {func_slow func_fast} {
      set row [list $path $scene]
      foreach side {max min} {
        set paths [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack {*}$through]
        if {[llength $paths] == 0} {
          error "eco: no $path path at $scene"
        }
        lappend row [format %.1f [get_property [lindex $paths 0] slack]]
      }
      puts $out [join $row \t]
      puts "eco: $label $path $scene setup [lindex $row 2] ps, hold [lindex $row 3] ps"
    }
  }
  close $out
}

# Free or hold scan_en by the case analysis of each mode
# Under case analysis the scan enable tree's buffers have no output slew, so its slews are read with it free.
proc free_scan_enable {free} {
  foreach {mode value} {func 0 shift 1} {
    set_mode $mode
    if {$free} {
      unset_case_analysis [get_ports scan_en]
    } else {
      set_case_analysis $value [get_ports scan_en]
    }
  }
  set_mode func
  set_scene func_slow
}

# The nets that carry one signal: a net and every net that buffers on it drive, port nets last
# With pairs set, a net behind two inverters in a row counts as a copy too, as the layout's rebuffered trees have.
proc buffered_copies {net {pairs 0}} {
  set copies [list $net]
  for {set index 0} {$index < [llength $copies]} {incr index} {
    foreach term [[lindex $copies $index] getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      set outputs {}
      if {[regexp {^(BUF|HB)} $master]} {
        lappend outputs [[$inst findITerm Y] getNet]
      } elseif {$pairs && [regexp {^INV} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
        foreach second [[[$inst findITerm Y] getNet] getITerms] {
          if {[$second isInputSignal] && [regexp {^INV} [[[$second getInst] getMaster] getName]]} {
            lappend outputs [[[$second getInst] findITerm Y] getNet]
          }
        }
      }
      foreach output $outputs {
        if {$output ne "NULL" && [lsearch -exact $copies $output] < 0} {
          lappend copies $output
        }
      }
    }
  }
  set inside {}
  foreach copy $copies {
    if {[llength [$copy getBTerms]] == 0} {
      lappend inside $copy
    }
  }
  if {[llength $inside]} {
    return $inside
  }
  return $copies
}

# Worst slew at the loads of every scan enable copy, in ps, by the copy's net name
# Read with scan_en free (free_scan_enable 1); a load with no slew stops the stage.
proc enable_slews {} {
  set block [ord::get_db_block]
  set slews [dict create]
  foreach copy [buffered_copies [[$block findBTerm scan_en] getNet]] {
    set worst ""
    foreach term [$copy getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set pin [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
      foreach property {slew_max_rise slew_max_fall} {
        set slew [get_property $pin $property]
        if {![string is double -strict $slew]} {
          error "eco: no slew at [get_full_name $pin] on scan enable copy [$copy getName]"
        }
        if {$worst eq "" || $slew > $worst} {
          set worst $slew
        }
      }
    }
    if {$worst eq ""} {
      error "eco: scan enable copy [$copy getName] has no load"
    }
    dict set slews [$copy getName] $worst
  }
  return $slews
}
