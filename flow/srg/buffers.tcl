# Takes one buffer out of the netlist: its loads move to the net that drives it, and its output net goes
proc remove_buffer {inst} {
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    set loads [lmap iterm [$output_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    odb::dbInst_destroy $inst
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input_net
    }
    odb::dbNet_destroy $output_net
}
