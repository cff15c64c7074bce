# ============================================================================
# port_buffers.tcl : a buffer of its own at every switching port
# ============================================================================

# Setup repair may take out the buffer of an input and leave logic on its
# pin. Such an input gets a new buffer that takes over all of its loads, and
# the count of them is returned. An output whose pin is not driven by a
# buffer alone ends the stage.
proc mend_port_buffers {buffer_cell} {
    set block [ord::get_db_block]
    set mended {}
    set faults {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set name [$bterm getName]
        set loads {}
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {![llength $loads] && $driver eq ""} continue
        if {[$bterm getIoType] eq "INPUT"} {
            set logic [lmap iterm $loads {
                if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} continue
                set iterm
            }]
            if {![llength $logic]} continue
            insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects [get_ports $name]] -buffer_name port_buffer
            lappend mended $name
        } elseif {$driver eq "" || [llength $loads]
                  || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
            lappend faults $name
        }
    }
    puts "port buffers: [llength $mended] inputs mended [lrange $mended 0 9]"
    if {[llength $faults]} {
        fail_stage "[llength $faults] outputs lack a buffer of their own: [lrange $faults 0 9]"
    }
    return [llength $mended]
}
