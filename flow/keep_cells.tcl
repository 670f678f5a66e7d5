# Cut points and VERSION bits
# The kept buffers, ties and read terms where a metal-only change joins the
# logic must outlast tie repair, buffer removal and sizing, so they are made
# dont_touch here, ahead of the first of those.
set cut_points 0
set version_cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match *_cut.u_cell $name]} {
        incr cut_points
    } elseif {[regexp {\.u_bit\.u_(high|low|read)$} $name]} {
        incr version_cells
    } else {
        continue
    }
    $inst setDoNotTouch 1
}
if {$cut_points == 0 || $version_cells != 48} {
    error "kept cells: $cut_points cut points and $version_cells VERSION cells, where 16 bits need 48"
}
puts "kept cells: $cut_points cut points, $version_cells VERSION cells"
