# port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# scan shift paths get hold repair too: the enable is free here, and each mode of sign-off holds
# it constant, so its own paths are left untimed
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# test_mode is left free as well, because the timer gives a net under case analysis no
# transition, and sign-off reads the transitions on its long nets in every mode
unset_case_analysis [get_ports test_mode]
set_false_path -from [get_ports test_mode]

# more hold in hand at the memory inputs, as a margin of the repairs only
set memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^[AB]_CLK$} $pin] && [$iterm getNet] ne "NULL"} {
            lappend memory_clock_pins [get_pins "[$inst getName]/$pin"]
        }
    }
}
set_clock_uncertainty -hold [expr {0.05 + $sram_hold_margin - $hold_margin}] $memory_clock_pins

# and at the registers that the sample port's inputs reach, as a margin of the repairs only
set port_clock_pins {}
foreach endpoint [get_fanout -from [get_ports {fe_i[*] fe_q[*]}] -endpoints_only -flat] {
    set cell [get_cells -of_objects $endpoint]
    foreach pin [get_pins -of_objects $cell -filter "is_clock"] { lappend port_clock_pins $pin }
}
if {![llength $port_clock_pins]} { error "the sample port reaches no register" }
set_clock_uncertainty -hold [expr {0.05 + $port_hold_margin - $hold_margin}] $port_clock_pins
