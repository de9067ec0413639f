# macro rows
# Each core edge (north and south) carries five facing pairs of 256x64 macros. In a pair the
# west macro is mirrored (MY) and the east one is R0, so both pin edges face a 12 um channel,
# and neighbouring pairs abut back to back. The rows are centred, which leaves a gap of
# about 14 um at the west and east edges for the pins there.
namespace eval ::rows {
    variable block [ord::get_db_block]
    variable dbu [$block getDbUnitsPerMicron]
    variable core [$block getCoreArea]
    variable die [$block getDieArea]

    variable macro_width [[[ord::get_db] findMaster fakeram_256x64] getWidth]
    variable macro_height [[[ord::get_db] findMaster fakeram_256x64] getHeight]
    variable counts_width [[[ord::get_db] findMaster fakeregfile_128x64] getWidth]
    variable counts_height [[[ord::get_db] findMaster fakeregfile_128x64] getHeight]

    variable channel [expr {12 * $dbu}]
    variable pair_width [expr {2 * $macro_width + $channel}]
    variable row_width [expr {5 * $pair_width}]
    variable side_gap [expr {([$core dx] - $row_width) / 2}]
    if {$side_gap < 4 * $dbu} {
        utl::error FLW 901 "core is [expr {[$core dx] / double($dbu)}] um wide, too narrow for the macro rows ([expr {$row_width / double($dbu)}] um)"
    }
    variable row_lx [expr {[$core xMin] + $side_gap}]

    # Macro pins sit 0.060 um above a multiple of 0.048 um from the macro origin, so an origin on
    # a multiple of the M4 pitch puts every pin on an M4 track.
    variable track_step [expr {round(0.048 * $dbu)}]
    variable north_y [expr {(([$core yMax] - $macro_height) / $track_step) * $track_step}]
    variable south_y [expr {(([$core yMin] + $track_step - 1) / $track_step) * $track_step}]

    # columns from west to east
    variable north_columns {{stack 0} {stack 1} {staging 0 0} {staging 0 1} {staging 0 2} {staging 0 3}
        {staging 1 0} {staging 1 1} {staging 1 2} {staging 1 3}}
    variable south_columns {{stack 2} {stack 3} {staging 2 0} {staging 2 1} {staging 2 2} {staging 2 3}
        {staging 3 0} {staging 3 1} {staging 3 2} {staging 3 3}}

    proc column_x {column} {
        variable row_lx
        variable pair_width
        variable macro_width
        variable channel
        return [expr {$row_lx + ($column / 2) * $pair_width + ($column % 2) * ($macro_width + $channel)}]
    }

    proc column_orientation {column} {
        return [expr {$column % 2 ? "R0" : "MY"}]
    }
}
