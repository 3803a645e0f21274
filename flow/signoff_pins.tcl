# {clock pin} of the port budgets in a sign-off run's effective constraints of one mode and corner,
# which must give each clock one reference pin
proc signoff_reference_pins {sdc} {
    if {![file isfile $sdc]} {
        error "$sdc: missing, so sign-off's reference pins are unknown"
    }
    set stream [open $sdc]
    set lines [split [read $stream] "\n"]
    close $stream

    set found {}
    foreach line $lines {
        if {[string first "-reference_pin" $line] < 0} continue
        if {![regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{(\w+)\}\] .*-reference_pin \[get_pins \{([^{}]+)\}\] } $line -> clock pin]} {
            error "$sdc: unread reference pin: $line"
        }
        dict set found $clock $pin 1
    }
    if {![dict size $found]} {
        error "$sdc: no reference pin"
    }
    dict map {clock pins} $found {
        if {[dict size $pins] != 1} {
            error "$sdc: $clock has the reference pins [dict keys $pins], not one"
        }
        lindex [dict keys $pins] 0
    }
}
