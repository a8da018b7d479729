# read-back of an abstract in the layout tool, against the pins of its Liberty view
read_lef $::env(CHECK_TECH_LEF)
read_lef $::env(CHECK_LEF)
read_liberty $::env(CHECK_LIB)
set name $::env(CHECK_MACRO)

set master [[ord::get_db] findMaster $name]
if {$master eq "NULL"} {
    error "no macro $name in $::env(CHECK_LEF)"
}
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
if {$width <= 0 || $height <= 0} {
    error "macro $name has no size"
}

# every signal pin has its Liberty pin and the reverse, and both supplies have shapes
set signals {}
set supplies {}
foreach term [$master getMTerms] {
    if {![llength [$term getMPins]]} {
        error "pin [$term getName] has no shape"
    }
    if {[$term getSigType] in {POWER GROUND}} {
        lappend supplies [$term getName]
    } else {
        lappend signals [$term getName]
    }
}
foreach supply {VDD VSS} {
    if {$supply ni $supplies} {
        error "no $supply pin"
    }
}
set missing {}
foreach signal $signals {
    if {[get_lib_pins -quiet */$name/$signal] eq ""} {
        lappend missing $signal
    }
}
foreach pin [get_lib_pins */$name/*] {
    set pin_name [get_name $pin]
    if {[string match {*\[*} $pin_name] || [llength [get_lib_pins -quiet */$name/$pin_name\[*\]]] == 0} {
        if {$pin_name ni $signals} {
            lappend missing "$pin_name (Liberty only)"
        }
    }
}
if {[llength $missing]} {
    error "[llength $missing] pins differ from the Liberty view, first [lrange $missing 0 4]"
}
puts [format "READ BACK PASS %s %.3f x %.3f um, %d signal pins as in the Liberty view, supplies %s" \
    $name $width $height [llength $signals] [join $supplies {, }]]
