# Cuts a list of {object x y} into clusters of at most COUNT members whose box has a half perimeter of at most SPAN,
# by halving along the longer side of the box. Used by gate_clones.tcl and scan_enable_tree.tcl.
proc clusters {entries count span} {
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $entries] == 1 || ([llength $entries] <= $count && $width + $height <= $span)} {
    return [list $entries]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $entries]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $count $span] \
    [clusters [lrange $sorted $half end] $count $span]]
}
