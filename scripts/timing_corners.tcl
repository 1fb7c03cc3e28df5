# Functional mode at the slow and fast corners

source [file join [file dirname [info script]] .. flow settings.tcl]
set check_def [setting_from_environment CHECK_DEF $phys_dir/finish.def]
set parasitics [setting_from_environment PARASITICS spef]
set check_spef [setting_from_environment CHECK_SPEF $phys_dir/finish.spef]
set mode_sdc [setting_from_environment CHECK_SDC $repo_dir/constraints/${design}_func.sdc]
set report_dir [setting_from_environment REPORT_DIR $repo_dir/build/$product/reports]
set clocks [setting_from_environment CLOCKS propagated]
set_thread_count [setting_from_environment THREADS 4]

proc give_up {text} {
    puts "FAIL $text"
    exit 1
}

if {$parasitics ni {spef extract estimate}} {
    give_up "PARASITICS is '$parasitics', not spef, extract or estimate"
}
if {$clocks ni {propagated ideal}} {
    give_up "CLOCKS is '$clocks', not propagated or ideal"
}
set inputs [list $check_def $mode_sdc]
if {$parasitics eq "spef"} {
    lappend inputs $check_spef
}
foreach file $inputs {
    if {![file readable $file]} {
        give_up "cannot read $file"
    }
}
file mkdir $report_dir

# Liberty at both corners
define_corners slow fast
foreach library $slow_libs {
    # The SRAM has a single view, so both corners read it and the SDC derates it
    set fast_library [string map {_SS_ _FF_} $library]
    if {![file readable $fast_library]} {
        give_up "no fast view beside $library"
    }
    read_liberty -corner slow $library
    read_liberty -corner fast $fast_library
}

# Layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $check_def
set block [ord::get_db_block]

# Constraints, read from the repository root where they source their parts
set here [pwd]
cd $repo_dir
read_sdc $mode_sdc
cd $here

# Parasitics
# ASAP7 has one RC set, so the slow corner's max RC and the fast corner's min RC are the same numbers.
if {$parasitics eq "spef"} {
    read_spef -corner slow $check_spef
    read_spef -corner fast $check_spef
    set parasitics "SPEF $check_spef"
} elseif {$parasitics eq "extract"} {
    set routed 0
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {!$routed} {
        give_up "$check_def has no routed wires to extract; PARASITICS=estimate times a placed design"
    }
    set extracted_spef [file join $report_dir ${design}_extracted.spef]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $extracted_spef
    read_spef -corner slow $extracted_spef
    read_spef -corner fast $extracted_spef
    set parasitics "extracted, $extracted_spef"
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate, not for sign-off"
}
puts "design $check_def, parasitics: $parasitics, clocks $clocks"

# A placed design has no tree yet, and its clocks are timed ideal
if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
}
worst_slack -max

# Early and late arrival, in ps, of a clock's rising edge at a register's
# clock pin at one corner. Every register here takes the rising edge through
# a tree that does not invert. The path tags are the only place the corner
# of an arrival shows, so an unparsed tag is skipped and an empty answer
# means no arrival.
proc clock_arrival {pin clock scene} {
    # An ideal clock reaches every register at its edge, since the SDC sets no latency
    if {$::clocks eq "ideal"} {
        return {0.0 0.0}
    }
    set early ""
    set late ""
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock} [$path tag] -> path_scene path_clock]} {
                continue
            }
            if {$path_scene ne $scene || $path_clock ne $clock} {
                continue
            }
            set time [expr {[$path arrival] * 1e12}]
            if {$side eq "min" && ($early eq "" || $time < $early)} {
                set early $time
            }
            if {$side eq "max" && ($late eq "" || $time > $late)} {
                set late $time
            }
        }
        $paths finish
    }
    if {$early eq "" || $late eq ""} {
        return {}
    }
    return [list $early $late]
}
