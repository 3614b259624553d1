unset_dont_touch [get_nets $::held_nets]
unset_dont_touch [get_cells $::port_buffers]

# every slice becomes a region that keeps its registers through legalization
set block [ord::get_db_block]
set regions [dict create]
foreach slice $::slices {
  lassign $slice register x_low y_low x_high y_high
  set box [list $x_low $y_low $x_high $y_high]
  if {![dict exists $regions $box]} {
    set name "slice_[dict size $regions]"
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    dict set regions $box [odb::dbGroup_create $region $name]
  }
  $register setPlacementStatus PLACED
  [dict get $regions $box] addInst $register
}

source $::env(ALC_FLOW_DIR)/spares.tcl
source $::env(ALC_FLOW_DIR)/tie_share.tcl
source $::env(ALC_FLOW_DIR)/scan_stitch.tcl
source $::env(ALC_FLOW_DIR)/fanout_trees.tcl

# spare gates are held once their inputs are tied and their supplies joined.
# The flip-flops stay free, since the tree builder stops on a held sink.
global_connect
set held 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr held
  }
}
utl::info FLW 957 "$held spare gates held"
