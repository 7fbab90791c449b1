package require json

lassign $argv report_file def_file
set source [open $report_file]
set report [json::json2dict [read $source]]
close $source

# sign-off's parasitics belong to the layout only if it read this very DEF
set digest [lindex [exec sha256sum $def_file] 0]
set inputs [dict get $report inputs]
puts "sign-off report $report_file: verdict [dict get $report verdict], version [dict get $report version]"
if {![dict exists $inputs $def_file]} {
    puts "FAULT sign-off read no $def_file, only: [join [dict keys $inputs] {, }]"
    exit 1
}
if {[dict get $inputs $def_file] ne $digest} {
    puts "FAULT sign-off read another $def_file (SHA-256 [dict get $inputs $def_file], now $digest)"
    exit 1
}
puts "sign-off read $def_file as it stands (SHA-256 $digest)"
