# swap every flop for its scan twin here, before the power grid, because
# scan_replace stops on a design that already has one.
scan_replace

# every scan enable takes scan_en now. Until the chains are stitched after
# global placement, each scan input takes its own flop's output, so that no
# input floats and every path stays constrained.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  [$inst findITerm SCE] connect $scan_enable
  set output [$inst findITerm Q]
  if {[$output getNet] eq "NULL"} {
    set output [$inst findITerm Q_N]
  }
  [$inst findITerm SCD] connect [$output getNet]
  incr scan_flops
}
utl::info FLW 910 "$scan_flops scan flops, scan inputs held until the chains are stitched"
