# =====================================================================
# outlines.tcl        Values that differ between the slice outlines
# =====================================================================

# One row per outline, in the order of the columns below. Positions are
# in um from the level's die origin. The narrow row is derived in the
# design specification (Narrow outline); the standard row is release
# 1.4's. A scripts/outlines.py reader takes the same file, so the table
# holds only data.
#
#   utilization     slice core area over the frozen netlist and macros
#   west_band       slice core west edge to the first macro channel
#   channel_width   slice macro channel, west of each macro
#   slice_spares    slice spare clusters: name, x, y
#   spine_groups    tile spine spare groups of an inverter and a buffer: x
#   channel_groups  tile channel spare groups, one a suffix a to d: x
#   tile_straps     tile M8 and M9 supply straps: width and spacing, um

set outline_columns {utilization west_band channel_width slice_spares spine_groups channel_groups tile_straps}

set outline_rows {
    standard {
        0.53
        30.0
        6.0
        {
            c00   9.0 12.7    c01   9.0 38.1    c02  27.0 12.7    c03  27.0 38.1
            c04  44.0  8.0    c05  70.0  8.0    c06  96.0  8.0
            c07  48.1 36.0    c08  62.4 36.0    c09  76.6 36.0    c10  91.1 36.0
            c11 114.0 12.7    c12 114.0 38.1    c13 138.0 12.7    c14 138.0 38.1
        }
        {65.0 105.0 145.0}
        {25.0 65.0 105.0 145.0}
        {1.800 1.200}
    }
    narrow {
        0.60
        22.4
        6.0
        {
            c00   7.0 12.7    c01   7.0 38.1    c02  20.0 12.7    c03  20.0 38.1
            c04  36.4  8.0    c05  62.4  8.0    c06  88.4  8.0
            c07  40.5 36.0    c08  54.8 36.0    c09  69.0 36.0    c10  83.5 36.0
            c11 104.4 12.7    c12 104.4 38.1    c13 123.6 12.7    c14 123.6 38.1
        }
        {65.0 105.0 135.0}
        {25.0 65.0 105.0 135.0}
        {2.000 1.000}
    }
}

# ---------------------------------------------------------------------
# Lookup
# ---------------------------------------------------------------------

set outline [expr {[info exists ::env(OUTLINE)] && $::env(OUTLINE) ne "" ? $::env(OUTLINE) : "standard"}]
if {![dict exists $outline_rows $outline]} {
    error "outlines: no row for outline '$outline', rows are [dict keys $outline_rows]"
}
if {[llength [dict get $outline_rows $outline]] != [llength $outline_columns]} {
    error "outlines: row '$outline' has [llength [dict get $outline_rows $outline]] values for [llength $outline_columns] columns"
}

proc outline_value {column} {
    set index [lsearch -exact $::outline_columns $column]
    if {$index < 0} {
        error "outlines: no column '$column'"
    }
    lindex [dict get $::outline_rows $::outline] $index
}

puts "outline: $outline"
