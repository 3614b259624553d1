# global placement leaves the tie cells of the SRAMs' test and margin pins
# where density pushes them, up to 560 um from their pin and across other
# macros, and global routing then overflows on Metal5 over the macros. Each
# such tie goes to its pin, just outside the macro's halo, and detailed
# placement legalizes it there.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {![string match {sg13g2_tie*} [[$inst getMaster] getName]]} continue
  set output [$inst findITerm L_HI]
  if {$output eq "NULL"} {
    set output [$inst findITerm L_LO]
  }
  set net [$output getNet]
  if {$net eq "NULL" || [$net getITermCount] != 2} continue
  set pin [lindex [lsearch -all -inline -not -exact [$net getITerms] $output] 0]
  set macro [$pin getInst]
  if {![[$macro getMaster] isBlock]} continue

  set box [$macro getBBox]
  set halo [$macro getHalo]
  lassign [$pin getAvgXY] found x y
  set width [[$inst getMaster] getWidth]
  if {abs($x - [$box xMax]) < abs($x - [$box xMin])} {
    set x [expr {[$box xMax] + [$halo xMax] + $width}]
  } else {
    set x [expr {[$box xMin] - [$halo xMin] - 2 * $width}]
  }
  $inst setLocation $x $y
  incr moved
}
utl::info FLW 960 "$moved SRAM tie cells moved to their pins"
