# tclsh tools/drop_ports.tcl IN.v OUT.v PORT..
# Turns output ports of a flat netlist into inner wires, for a comparison that leaves them out.

set ports [lassign $argv source target]
set channel [open $source]
set text [read $channel]
close $channel

foreach port $ports {
    set count [regsub -all -line "^(\\s*)output(\\s+\\\[\[^\]\]+\\\])?\\s+$port;" $text "\\1wire\\2 $port;" text]
    if {$count != 1} { error "$source declares no output $port" }
    if {![regsub "(module\\s+\\S+\\s*\\(\[^)\]*?)\\m$port\\M\\s*,?\\s*" $text "\\1" text]} { error "$port is not in the port list" }
    regsub "\\s*,\\s*\\)\\s*;" $text ");" text
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
