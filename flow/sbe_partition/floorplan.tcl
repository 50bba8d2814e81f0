# halos, as wide as the rows cut around each macro
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y
  }
}

# Free area for the late change to the update unit's last stage, whose
# registers drive the write port of the state SRAM. A soft blockage west of
# that port keeps global placement out of it and leaves it to later cells.
source $::env(LEVEL_DIR)/macro_plan.tcl
set reserve_width 5.4

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $state_master} {
    set box [$inst getBBox]
    set east [expr {double([$box xMin] - $halo_x) / $dbu}]
    set region [list [expr {$east - $reserve_width}] [expr {double([$box yMin]) / $dbu}] \
      $east [expr {double([$box yMax]) / $dbu}]]
    create_blockage -region $region -soft
    utl::info FLW 935 "change reserve at $region"
  }
}
