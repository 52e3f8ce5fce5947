# Clustering by location

# Split points {x y object} along the longer side until each group holds at
# most fanout points within a box of span um
proc split_groups {points fanout span} {
  global dbu
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {[llength $points] <= $fanout && $width <= $span && $height <= $span} {
    return [list $points]
  }
  set points [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {[llength $points] / 2}]
  return [concat [split_groups [lrange $points 0 $half-1] $fanout $span] \
    [split_groups [lrange $points $half end] $fanout $span]]
}
