# registers at ports near the registers' mean clock arrival
# The clock stage balances the registers on placement estimates, to a target at the 90th percentile of the
# leaves, and routing then moves single branches: on the top of run C7 the first flop of scan chain 22,
# behind two delay stages of the tree builder, was 2.5 ps late at the slow corner and 23.1 ps at the fast one
# on the clock stage's estimate, and 46.1 ps at SS and 59.0 ps at FF after routing, against 47.05 ps allowed.
# The first round of the post-route repair therefore measures these registers on the extracted route and
# moves the outliers before it repairs setup and hold. A late register takes its clock from an earlier buffer
# of its own branch, never above its clock gate, and an early one gets delay stages of its own.

proc sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]}]
}

# the top's registers whose data input an input port reaches, or whose output reaches an output port,
# through combinational cells; the clocks and the test controls, which each mode holds constant, are left out
proc port_registers {} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
        || [regexp {^(clk|hclk|scan_en|test_mode)$} [$bterm getName]]} {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list $net]
    set seen [dict create [$net getName] 1]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[sequential $inst]} {
          if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
            dict set found $inst 1
          }
          continue
        }
        foreach other [$inst getITerms] {
          if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [set next [$other getNet]] ne "NULL"
              && ![dict exists $seen [$next getName]] && [$next getSigType] ni {POWER GROUND}} {
            dict set seen [$next getName] 1
            lappend nets $next
          }
        }
      }
    }
  }
  return [dict keys $found]
}

proc output_arrivals {inst} {
  set pin [get_pins [$inst getName]/[[[clock_output $inst] getMTerm] getName]]
  return [list [corner_arrival $pin slow] [corner_arrival $pin fast]]
}

proc port_reach {slow fast} {
  return [expr {max(abs($slow), abs($fast))}]
}

# Registers farther than limit ps from the mean at the slow or the fast corner are moved: a late one to the
# earlier buffer of its branch within reach_um that leaves it nearest the mean, an early one behind up to four
# stages of step_slow and step_fast ps. Returns a line for the reports.
proc align_port_registers {limit reach_um step_slow step_fast} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  sta::worst_slack_cmd max
  set means [register_means]
  set registers [port_registers]
  set moved 0
  set staged 0
  set stages 0
  set worst_before 0.0
  set worst_after 0.0
  set over 0
  foreach inst $registers {
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if {$net eq "NULL" || [set leaf [net_driver $net]] eq ""} {
      continue
    }
    set pin [get_pins [$inst getName]/CLK]
    set slow [corner_arrival $pin slow]
    set fast [corner_arrival $pin fast]
    if {$slow eq "" || $fast eq ""} {
      continue
    }
    set slow [expr {$slow - [dict get $means slow]}]
    set fast [expr {$fast - [dict get $means fast]}]
    set reach [port_reach $slow $fast]
    set worst_before [expr {max($worst_before, $reach)}]
    if {$reach <= $limit} {
      set worst_after [expr {max($worst_after, $reach)}]
      continue
    }
    incr over
    set best ""
    set best_reach $reach
    if {$slow + $fast > 0} {
      # the leaf's own wire delay is kept, on the earlier buffer's net
      lassign [output_arrivals $leaf] leaf_slow leaf_fast
      lassign [$clock_pin getAvgXY] found x y
      set candidate $leaf
      while {![string match ICG* [[$candidate getMaster] getName]]} {
        set candidate [net_driver [[clock_input $candidate] getNet]]
        if {$candidate eq ""} {
          break
        }
        lassign [output_arrivals $candidate] candidate_slow candidate_fast
        if {$candidate_slow eq "" || $candidate_fast eq ""} {
          break
        }
        lassign [[clock_output $candidate] getAvgXY] found cx cy
        if {abs($cx - $x) + abs($cy - $y) > $reach_um * $dbu} {
          continue
        }
        set new_reach [port_reach [expr {$slow - ($leaf_slow - $candidate_slow)}] \
          [expr {$fast - ($leaf_fast - $candidate_fast)}]]
        if {$new_reach < $best_reach - 4.0} {
          set best $candidate
          set best_reach $new_reach
        }
      }
      if {$best ne ""} {
        $clock_pin disconnect
        $clock_pin connect [[clock_output $best] getNet]
        incr moved
        puts [format "eco: port register %s %.1f ps late at slow, %.1f ps at fast, clocked from %s" \
          [$inst getName] $slow $fast [$best getName]]
      }
    } else {
      set count 0
      for {set try 1} {$try <= 4} {incr try} {
        set new_reach [port_reach [expr {$slow + $try * $step_slow}] [expr {$fast + $try * $step_fast}]]
        if {$new_reach < $best_reach - 4.0} {
          set count $try
          set best_reach $new_reach
        }
      }
      if {$count} {
        lassign [$inst getLocation] x y
        set stage [clock_buffer port_clock_stage[incr stages] BUFx4_ASAP7_75t_L $net $x $y]
        $clock_pin disconnect
        $clock_pin connect [[$stage findITerm Y] getNet]
        for {set index 1} {$index < $count} {incr index} {
          delay_stage $stage $index
        }
        incr staged
        puts [format "eco: port register %s %.1f ps early at slow, %.1f ps at fast, %d stages" \
          [$inst getName] [expr {-$slow}] [expr {-$fast}] $count]
      }
    }
    if {$best_reach > $limit} {
      puts [format "eco: port register %s stays %.1f ps from the mean at the worse corner" [$inst getName] $best_reach]
    }
    set worst_after [expr {max($worst_after, $best_reach)}]
  }
  return [format "eco: %d registers at ports, %d over %.1f ps from the registers' mean, %d moved earlier, %d\
    given stages; up to %.1f ps before, %.1f ps expected after" [llength $registers] $over $limit $moved $staged \
    $worst_before $worst_after]
}
