# Hand-off check of the lane's crosstalk timing views at one corner, from the lane's hand-off folder
# and the kit alone: both views are there, read, and hold the nominal view's pins.
#
# Every finding is a line that starts with PASS or FAIL; the session ends with a DONE line, so a
# crash or an early stop reads as a failure.

set lane_folder $::env(CHECK_LANE_FOLDER)
set corner $::env(CHECK_CORNER)
set tag "rgc_lane crosstalk views $corner"
set failures 0

proc fail {text} {
    puts "FAIL $::tag: $text"
    incr ::failures
}

proc pass {text} {
    puts "PASS $::tag: $text"
}

proc done {} {
    puts "DONE $::tag: $::failures failed"
    exit [expr {$::failures > 0}]
}

# Pins of each view
set views [dict create nominal rgc_lane_$corner.lib late rgc_lane_${corner}_xtalk_late.lib early rgc_lane_${corner}_xtalk_early.lib]
dict for {kind file} $views {
    if {![file readable $lane_folder/$file]} {
        fail "missing $file"
    }
}
if {$failures} {
    done
}
foreach lib $::env(CHECK_KIT_LIBS) {
    read_liberty $lib
}
set pins [dict create]
dict for {kind file} $views {
    set channel [open $lane_folder/$file]
    set head [read $channel 4096]
    close $channel
    if {![regexp {library\s*\(\s*"?([^")\s]+)"?\s*\)} $head -> library]} {
        fail "$file has no library name in its first lines"
        continue
    }
    read_liberty $lane_folder/$file
    set names {}
    foreach pin [get_lib_pins -quiet $library/rgc_lane/*] {
        lappend names "[get_name $pin]:[get_property $pin direction]"
    }
    if {![llength $names]} {
        fail "$file has no cell rgc_lane with pins"
        continue
    }
    dict set pins $kind [lsort $names]
}
if {$failures} {
    done
}
foreach kind {late early} {
    if {[dict get $pins $kind] ne [dict get $pins nominal]} {
        fail "the $kind view's pins differ from the nominal view's"
    } else {
        pass "the $kind view has the nominal view's [llength [dict get $pins nominal]] pins"
    }
}
done
