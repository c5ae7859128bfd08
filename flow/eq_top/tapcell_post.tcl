# Top steps after the tap cells

# Drop the row under the north pins
# The north pins cover the whole width of the vertical arm on Metal4, where
# they block every via stack from that row's VDD rail to TopMetal1 (PDN-0179).
set block [ord::get_db_block]
set core_top [[$block getCoreArea] yMax]
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] == $core_top} {
    puts "tapcell_post.tcl: row [$row getName] under the north pins dropped"
    odb::dbRow_destroy $row
  }
}

source $::env(LEVEL_DIR)/regions.tcl
source $::env(LEVEL_DIR)/clock_select.tcl
