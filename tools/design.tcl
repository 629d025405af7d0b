# tclsh tools/design.tcl top|files|clocks DESIGN_JSON
package require json

lassign $argv what path
set channel [open $path]
set design [json::json2dict [read $channel]]
close $channel

switch -- $what {
    top { puts [dict get $design top] }
    files { puts [join [dict get $design files] "\n"] }
    clocks { puts [join [lmap clock [dict get $design clocks] { dict get $clock port }] "\n"] }
    default { error "unknown query $what" }
}
