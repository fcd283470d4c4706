# =====================================================================
# slice.tcl           Credit overrun change on the released slice
# =====================================================================

# Every cell and net is found from a register's RTL name. The released
# registers hold their value with the output inverted (QN), so each
# input below is the complement of its RTL signal.

# ---------------------------------------------------------------------
# Queries
# ---------------------------------------------------------------------

set overrun_block [ord::get_db_block]
set overrun_db    [ord::get_db]

# Synthesis appends the register's kind to its RTL name, and the
# database escapes the brackets of a bit select
set overrun_registers [dict create]
foreach inst [$overrun_block getInsts] {
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [$inst getName] -> rtl_name]} {
        dict lappend overrun_registers [string map {\\ {}} $rtl_name] $inst
    }
}

proc overrun_register {rtl_name} {
    if {![dict exists $::overrun_registers $rtl_name]} {
        error "overrun: no register $rtl_name"
    }
    set found [dict get $::overrun_registers $rtl_name]
    if {[llength $found] != 1} {
        error "overrun: [llength $found] registers named $rtl_name"
    }
    return [lindex $found 0]
}

proc overrun_point {iterm} {
    lassign [$iterm getAvgXY] valid x y
    if {!$valid} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

proc overrun_distance {first second} {
    expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

proc overrun_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The register's inverted output, or the copy of it behind repair or
# tree buffers whose driver lies nearest to a point. A new gate taps the
# copy nearest to it, so that a long reset or enable net gains no stub.
proc overrun_output {rtl_name point} {
    set net [[[overrun_register $rtl_name] findITerm QN] getNet]
    set best $net
    set best_distance [overrun_distance [overrun_point [overrun_driver $net]] $point]
    set frontier [list $net]
    while {[llength $frontier]} {
        set current [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            set copy [[$inst findITerm Y] getNet]
            if {$copy eq "NULL" || $copy eq ""} {
                continue
            }
            lappend frontier $copy
            set distance [overrun_distance [overrun_point [$inst findITerm Y]] $point]
            if {$distance < $best_distance} {
                set best $copy
                set best_distance $distance
            }
        }
    }
    return $best
}

proc overrun_net {name} {
    set net [odb::dbNet_create $::overrun_block $name]
    if {$net eq "NULL" || $net eq ""} {
        error "overrun: net $name exists already"
    }
    return $net
}

# A new cell at a point, its pins given as {pin net ...}. The point is
# only a start: every new cell is legalized to a free site later.
proc overrun_cell {name master_name point pins} {
    set master [$::overrun_db findMaster $master_name]
    if {$master eq "NULL" || $master eq ""} {
        error "overrun: no cell $master_name"
    }
    set inst [odb::dbInst_create $::overrun_block $master $name]
    if {$inst eq "NULL" || $inst eq ""} {
        error "overrun: cell $name exists already"
    }
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    $inst setLocation {*}[lmap value $point {expr {int($value)}}]
    $inst setPlacementStatus PLACED
    lappend ::eco_new_cells $inst
    return $inst
}

proc overrun_middle {args} {
    set x 0
    set y 0
    foreach point $args {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $args]}] [expr {$y / [llength $args]}]
}

proc overrun_register_point {rtl_name {pin QN}} {
    overrun_point [[overrun_register $rtl_name] findITerm $pin]
}

set eco_new_cells {}

# ---------------------------------------------------------------------
# Full staging buffer
# ---------------------------------------------------------------------

# Occupancy 128, or 127 with the write register set. The gates sit
# between the occupancy count and the CRC stage's valid register.
set valid_register checking.valid
set near_full [overrun_middle [overrun_register_point staging.occupancy[7]] \
    [overrun_register_point staging.occupancy[0]] [overrun_register_point $valid_register]]

set low_set   [overrun_net overrun_occupancy_low_set]
set high_set  [overrun_net overrun_occupancy_high_set]
set not_full  [overrun_net overrun_not_full]
set overrun   [overrun_net overrun]
set arrive_n  [overrun_net overrun_arrive_n]

# Any of occupancy 4:0 clear
overrun_cell overrun_occupancy_low OR5x1_ASAP7_75t_L $near_full [list \
    A [overrun_output staging.occupancy[0] $near_full] \
    B [overrun_output staging.occupancy[1] $near_full] \
    C [overrun_output staging.occupancy[2] $near_full] \
    D [overrun_output staging.occupancy[3] $near_full] \
    E [overrun_output staging.occupancy[4] $near_full] \
    Y $low_set]

# Any of occupancy 6:5 or the write register clear
overrun_cell overrun_occupancy_high OR3x1_ASAP7_75t_L $near_full [list \
    A [overrun_output staging.occupancy[5] $near_full] \
    B [overrun_output staging.occupancy[6] $near_full] \
    C [overrun_output stamper.write_enable $near_full] \
    Y $high_set]

# Not full: occupancy below 128 and not 127 with a write
overrun_cell overrun_full_gate OA21x2_ASAP7_75t_L $near_full [list \
    A1 $low_set \
    A2 $high_set \
    B  [overrun_output staging.occupancy[7] $near_full] \
    Y  $not_full]

# ---------------------------------------------------------------------
# Overrun and the valid bit that the stamper sees
# ---------------------------------------------------------------------

# The CRC stage's valid register feeds the stamper alone, and its scan
# successor. Every functional load moves to the masked valid, so an
# overrun neither writes, drops, counts nor advances its stream.
set valid_n [[[overrun_register $valid_register] findITerm QN] getNet]
set valid_loads {}
foreach iterm [$valid_n getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
        continue
    }
    lappend valid_loads $iterm
}
if {![llength $valid_loads]} {
    error "overrun: $valid_register drives no logic"
}

overrun_cell overrun_decision NOR2x1_ASAP7_75t_L $near_full [list \
    A $valid_n \
    B $not_full \
    Y $overrun]

overrun_cell overrun_arrive OR2x2_ASAP7_75t_L $near_full [list \
    A $valid_n \
    B $overrun \
    Y $arrive_n]

foreach iterm $valid_loads {
    $iterm disconnect
    $iterm connect $arrive_n
}
puts "overrun: [llength $valid_loads] loads of $valid_register moved to the masked valid"

# ---------------------------------------------------------------------
# STATUS word decode
# ---------------------------------------------------------------------

# Registered request address equal to the STATUS word, 1
set near_registers [overrun_middle [overrun_register_point registers.request_address[0]] \
    [overrun_register_point registers.csr_rdata[17]] [overrun_register_point registers.request]]

set upper_clear_a [overrun_net overrun_address_upper_clear_a]
set upper_clear_b [overrun_net overrun_address_upper_clear_b]
set upper_set     [overrun_net overrun_address_upper_set]
set status_n      [overrun_net overrun_status_word_n]

overrun_cell overrun_address_upper_a AND5x1_ASAP7_75t_L $near_registers [list \
    A [overrun_output registers.request_address[1] $near_registers] \
    B [overrun_output registers.request_address[2] $near_registers] \
    C [overrun_output registers.request_address[3] $near_registers] \
    D [overrun_output registers.request_address[4] $near_registers] \
    E [overrun_output registers.request_address[5] $near_registers] \
    Y $upper_clear_a]

overrun_cell overrun_address_upper_b AND4x1_ASAP7_75t_L $near_registers [list \
    A [overrun_output registers.request_address[6] $near_registers] \
    B [overrun_output registers.request_address[7] $near_registers] \
    C [overrun_output registers.request_address[8] $near_registers] \
    D [overrun_output registers.request_address[9] $near_registers] \
    Y $upper_clear_b]

overrun_cell overrun_address_upper NAND2x1_ASAP7_75t_L $near_registers [list \
    A $upper_clear_a \
    B $upper_clear_b \
    Y $upper_set]

overrun_cell overrun_status_word OR2x2_ASAP7_75t_L $near_registers [list \
    A $upper_set \
    B [overrun_output registers.request_address[0] $near_registers] \
    Y $status_n]

# ---------------------------------------------------------------------
# Flag register
# ---------------------------------------------------------------------

# Write one to clear: a registered write request (request high, read
# request low) to STATUS with data bit 17 high
set clear_partial [overrun_net overrun_clear_partial]
set clear         [overrun_net overrun_clear]
set kept          [overrun_net overrun_flag_kept]
set flag_next     [overrun_net overrun_flag_next]
set flag_n        [overrun_net overrun_flag_n]

overrun_cell overrun_clear_request NOR3x1_ASAP7_75t_L $near_registers [list \
    A [overrun_output registers.request $near_registers] \
    B $status_n \
    C [overrun_output registers.write_data[17] $near_registers] \
    Y $clear_partial]

overrun_cell overrun_clear_gate AND2x2_ASAP7_75t_L $near_registers [list \
    A $clear_partial \
    B [overrun_output registers.read_request $near_registers] \
    Y $clear]

# An overrun and a clear at one edge leave the flag set
overrun_cell overrun_flag_hold NOR2x1_ASAP7_75t_L $near_registers [list \
    A $flag_n \
    B $clear \
    Y $kept]

overrun_cell overrun_flag_update OA21x2_ASAP7_75t_L $near_registers [list \
    A1 $overrun \
    A2 $kept \
    B  [overrun_output reset $near_registers] \
    Y  $flag_next]

# The register block's flops hang on the ungated core_clk tree. The
# flag takes the leaf of the nearest of them, and the scan enable net
# of that same flop.
set clock_net ""
set enable_net ""
set nearest 1e18
foreach {rtl_name instances} $overrun_registers {
    if {![string match registers.* $rtl_name]} {
        continue
    }
    set flop [lindex $instances 0]
    set leaf [[$flop findITerm CLK] getNet]
    set driver [overrun_driver $leaf]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set distance [overrun_distance [overrun_point [$flop findITerm CLK]] $near_registers]
    if {$distance < $nearest} {
        set nearest $distance
        set clock_net $leaf
        set enable_net [[$flop findITerm SE] getNet]
    }
}
if {$clock_net eq ""} {
    error "overrun: no register block flop on an ungated leaf"
}

set flag [overrun_cell {registers.overrun_flag$_SDFF_PP0_} SDFHx1_ASAP7_75t_R $near_registers [list \
    CLK $clock_net \
    D   $flag_next \
    SE  $enable_net \
    QN  $flag_n]]
puts "overrun: flag on [$clock_net getName], scan enable [$enable_net getName]"

# ---------------------------------------------------------------------
# STATUS read data
# ---------------------------------------------------------------------

# A read of STATUS returns the flag in bit 17, where DROP_COUNT's bit 17
# is the only other source
set read_flag [overrun_net overrun_read_flag]
set read_next [overrun_net overrun_read_data_17]

overrun_cell overrun_read_gate NOR3x1_ASAP7_75t_L $near_registers [list \
    A [overrun_output registers.read_request $near_registers] \
    B $status_n \
    C $flag_n \
    Y $read_flag]

set read_register [overrun_register registers.csr_rdata[17]]
set read_data_d [[$read_register findITerm D] getNet]
[$read_register findITerm D] disconnect
overrun_cell overrun_read_data OR2x2_ASAP7_75t_L $near_registers [list \
    A $read_data_d \
    B $read_flag \
    Y $read_next]
[$read_register findITerm D] connect $read_next

# ---------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------

# The flag joins the chain of the nearest flop on its own leaf, right
# after that flop, where the chain passes straight to the next flop
set chain_before ""
set chain_after ""
set nearest 1e18
foreach iterm [$clock_net getITerms] {
    set flop [$iterm getInst]
    if {$flop eq $flag || ![string match SDFH* [[$flop getMaster] getName]]} {
        continue
    }
    set successor ""
    foreach load [[[$flop findITerm QN] getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "SI" && [string match SDFH* [[[$load getInst] getMaster] getName]]} {
            set successor $load
        }
    }
    if {$successor eq ""} {
        continue
    }
    set distance [overrun_distance [overrun_point $iterm] $near_registers]
    if {$distance < $nearest} {
        set nearest $distance
        set chain_before $flop
        set chain_after $successor
    }
}
if {$chain_before eq ""} {
    error "overrun: no chain passes straight between flops on [$clock_net getName]"
}
[$flag findITerm SI] connect [[$chain_before findITerm QN] getNet]
$chain_after disconnect
$chain_after connect $flag_n
puts "overrun: flag joins the chain between [$chain_before getName] and [[$chain_after getInst] getName]"

global_connect
