# buffer tree for a control net of high fanout
# The resizer's repair buffers on the net are taken out first, since they form chains (16 deep on the top's
# scan_en). The loads are then split by position into groups of at most fanout, each group gets a buffer at
# its centre, and the buffers are grouped in turn. The caller legalizes the new buffers.
proc buffer_tree {net_name buffer fanout} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "buffer_tree: no net $net_name"
  }
  if {[[ord::get_db] findMaster $buffer] eq "NULL"} {
    error "buffer_tree: no cell $buffer"
  }

  # repair buffers already on the net
  set buffers {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
          lappend buffers [$inst getName]
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  # An empty list would strip every buffer of the design, the clock tree too.
  if {[llength $buffers]} {
    remove_buffers {*}$buffers
  }
  set net [$block findNet $net_name]

  # levels of the tree, from the loads up
  set dbu [$block getDbUnitsPerMicron]
  set level 0
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
      }
    }
    if {[llength $loads] <= $fanout} {
      break
    }
    set index 0
    foreach group [split_loads $loads $fanout] {
      set xs [lmap load $group {lindex $load 1}]
      set ys [lmap load $group {lindex $load 2}]
      set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs] * $dbu)}]
      set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys] * $dbu)}]
      set pins [lmap load $group {
        set iterm [lindex $load 0]
        get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }]
      # insert_buffer appends the same number to both names, so they need different stems
      set name ${net_name}_tree${level}_$index
      insert_buffer -buffer_cell $buffer -net $net_name -load_pins $pins -location [list $x $y] \
        -buffer_name ${name}_buffer -net_name ${name}_net
      incr index
    }
    puts "buffer_tree: $net_name level $level, $index buffers over [llength $loads] loads"
    incr level
  }

  # The driver's net spans the die, so it gets repeaters of its own.
  rsz::repair_net_cmd [get_nets $net_name] 0 0 0
  puts "buffer_tree: $net_name has $level levels, [llength $buffers] repair buffers removed"
}

# groups of at most size loads, by halving the wider side of their box at the median
proc split_loads {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  # halves of whole groups, so that no group ends up far below size
  set groups [expr {([llength $loads] + $size - 1) / $size}]
  set cut [expr {(($groups + 1) / 2) * [llength $loads] / $groups}]
  return [concat [split_loads [lrange $sorted 0 [expr {$cut - 1}]] $size] \
    [split_loads [lrange $sorted $cut end] $size]]
}
