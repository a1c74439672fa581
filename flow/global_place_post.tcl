# ----------------------------------------------------------------------------
# global_place_post.tcl : channel density caps off after global placement
# ----------------------------------------------------------------------------

# The detailed placer reads a density cap as a full blockage and would
# throw the banks' logic out of the pin channels, so the caps are removed
# once the global placer has used them.
set capped 0
foreach blockage [[ord::get_db_block] getBlockages] {
    set density [$blockage getMaxDensity]
    if {$density > 0.0 && $density < 100.0} {
        odb::dbBlockage_destroy $blockage
        incr capped
    }
}
puts "Removed $capped channel density caps"

global_connect
