# Pad list of the routed chip, as a reStructuredText table
# Reads PAD_LIST_DEF and the constraint views in PAD_LIST_SDC, and writes PAD_LIST_OUT.

source flow/settings/kit.tcl
source flow/settings/scan.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(PAD_LIST_DEF)
set block [ord::get_db_block]

proc um {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc side_of {box} {
    set die [[ord::get_db_block] getDieArea]
    set gaps [list \
        north [expr {[$die yMax] - [$box yMax]}] south [expr {[$box yMin] - [$die yMin]}] \
        east [expr {[$die xMax] - [$box xMax]}] west [expr {[$box xMin] - [$die xMin]}]]
    lindex [lsort -stride 2 -index 1 -integer $gaps] 0
}

# Constraint views
# Each statement of a view written by the timer stands on one line once the continuations are
# joined, and names its ports as [get_ports {NAME}].
proc read_view {mode} {
    set file [open [file join $::env(PAD_LIST_SDC) brg_chip_$mode.sdc]]
    set text [string map [list "\\\n" " "] [read $file]]
    close $file
    set found [dict create case {} source {} forwarded {} in {} out {} bound {}]
    foreach line [split $text \n] {
        set ports [regexp -all -inline {get_ports \{([^\}]+)\}} $line]
        set ports [lmap {match port} $ports { set port }]
        if {[regexp {^set_case_analysis (\S+) } $line -> value]} {
            foreach port $ports {
                dict set found case $port $value
            }
        } elseif {[regexp {^create_clock -name (\S+) } $line -> clock]} {
            dict set found source [lindex $ports end] $clock
        } elseif {[regexp {^create_generated_clock -name (\S+) } $line -> clock]} {
            dict set found forwarded [lindex $ports end] $clock
        } elseif {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\]( -clock_fall)?} $line -> side clock fall]} {
            set key [expr {$side eq "input" ? "in" : "out"}]
            foreach port $ports {
                dict set found $key $port $clock [expr {$fall ne "" || [dict exists $found $key $port $clock] && [dict get $found $key $port $clock]}]
            }
        } elseif {[regexp {^set_max_delay .* ([0-9.]+)$} $line -> bound]} {
            foreach port $ports {
                dict set found bound $port $bound
            }
        }
    }
    return $found
}
set modes {func shift bist}
foreach mode $modes {
    set view($mode) [read_view $mode]
}
if {![dict size [dict get $view(func) source]]} {
    error "the func constraint view creates no clock on a port"
}

# Clocks that time a port in func mode
proc edges {clocks} {
    join [dict values [dict map {clock fall} $clocks { expr {$fall ? "$clock, both edges" : $clock} }]] {; }
}

proc timed_by {port} {
    set func $::view(func)
    if {[dict exists $func source $port]} {
        return "source of [dict get $func source $port]"
    }
    if {[dict exists $func forwarded $port]} {
        return "forwarded as [dict get $func forwarded $port]"
    }
    if {[dict exists $func case $port]} {
        return "held at [dict get $func case $port]"
    }
    set input [expr {[dict exists $func in $port] ? [edges [dict get $func in $port]] : ""}]
    set output [expr {[dict exists $func out $port] ? [edges [dict get $func out $port]] : ""}]
    if {$input ne "" && $output ne ""} {
        return "$input in, $output out"
    }
    if {$input ne "" || $output ne ""} {
        return "$input$output"
    }
    if {[dict exists $func bound $port]} {
        return [format "asynchronous, %g ns bound" [dict get $func bound $port]]
    }
    return "untimed"
}

# Use in the test modes: the mode straps and the scan pins
set scan_use {}
foreach {chain clock} $scan_chains {
    dict set scan_use [format $scan_in_pad $chain] "scan in, chain $chain ($clock)"
    dict set scan_use [format $scan_out_pad [expr {$chain + $scan_out_offset}]] "scan out, chain $chain ($clock)"
}

proc test_use {port pad} {
    if {[dict exists $::scan_use $pad]} {
        return [dict get $::scan_use $pad]
    }
    set values {}
    foreach mode $::modes {
        if {[dict exists $::view($mode) case $port]} {
            lappend values "$mode [dict get $::view($mode) case $port]"
        }
    }
    if {[llength $values]} {
        return "strap: [join $values {, }]"
    }
    return ""
}

# The chip pin whose port lies over each bond pad
proc pin_at {x y} {
    foreach port [[ord::get_db_block] getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
                    return $port
                }
            }
        }
    }
    return ""
}

# Pads counter-clockwise from the north end of the west side, as package pins are counted
set rows {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_IOPad* $master]} continue
    set name [$inst getName]
    set bond [$block findInst IO_BOND_$name]
    if {$bond eq "NULL"} {
        error "pad $name has no bond pad IO_BOND_$name"
    }
    set box [$bond getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set port [pin_at $x $y]
    if {$port eq ""} {
        error "no chip pin lies over the bond pad of $name"
    }
    set side [side_of [$inst getBBox]]
    set key [dict get {west 0 south 1 east 2 north 3} $side]
    set along [dict get [list west [expr {-$y}] south $x east $y north [expr {-$x}]] $side]
    lappend rows [list $key $along $inst $port $side $x $y]
}
set rows [lsort -integer -index 1 $rows]
set rows [lsort -integer -index 0 $rows]

set header {No. Pin Edge {X (um)} {Y (um)} {Pad cell} Instance Dir Drive Supply {Clock (func)} {Test use}}
set table [list $header]
set number 0
foreach row $rows {
    lassign $row key along inst port side x y
    set pin [$port getName]
    set master [[$inst getMaster] getName]
    set type [$port getSigType]
    if {$type in {POWER GROUND}} {
        set direction [expr {$type eq "POWER" ? "supply" : "ground"}]
        set supply $pin
        set clock ""
        set use ""
    } else {
        set direction [dict get {INPUT in OUTPUT out INOUT inout} [$port getIoType]]
        set supply [join [lmap term {iovdd vdd} { [[$inst findITerm $term] getNet] getName }] {, }]
        set clock [timed_by $pin]
        set use [test_use $pin [$inst getName]]
    }
    set drive [expr {[regexp {(\d+)mA} $master -> milliamps] ? "$milliamps mA" : ""}]
    lappend table [list [incr number] "``$pin``" $side [format %.3f [um $x]] [format %.3f [um $y]] $master \
        "``[$inst getName]``" $direction $drive $supply $clock $use]
}

# Simple table, each column as wide as its widest entry
set widths {}
for {set column 0} {$column < [llength $header]} {incr column} {
    lappend widths [tcl::mathfunc::max {*}[lmap line $table { string length [lindex $line $column] }]]
}
proc table_line {widths cells} {
    set parts {}
    foreach width $widths cell $cells {
        lappend parts [format %-*s $width $cell]
    }
    string trimright [join $parts "  "]
}
set border [table_line $widths [lmap width $widths { string repeat = $width }]]
set out [open $::env(PAD_LIST_OUT) w]
puts $out ".. Generated by scripts/pad_list.tcl (make pad-list) from the routed layout and its constraint views. Do not edit."
puts $out ""
puts $out $border
puts $out [table_line $widths $header]
puts $out $border
foreach line [lrange $table 1 end] {
    puts $out [table_line $widths $line]
}
puts $out $border
close $out
puts "pad list: $number pads written to $::env(PAD_LIST_OUT)"
