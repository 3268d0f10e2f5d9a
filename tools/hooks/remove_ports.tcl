lassign $argv source target top
set ports [lrange $argv 3 end]

set stream [open $source]
set text [read $stream]
close $stream

if {![regexp -indices "module\\s+\\\\?$top\\s*\\(\[^;\]*\\);" $text header]} {
    puts stderr "remove_ports: no module $top in $source"
    exit 1
}
set head [string range $text {*}$header]
regexp {^([^(]*\()(.*)(\);)$} $head -> start list end
set kept {}
foreach port [split $list ,] {
    if {[string trim $port] ni $ports} { lappend kept [string trim $port] }
}
set text [string replace $text {*}$header "$start[join $kept {, }]$end"]

foreach port $ports {
    set pattern "(?n)^(\\s*)output(\\s+(\\\[\[^\\\]\]*\\\]\\s*)?)$port\\s*;"
    if {![regsub $pattern $text "\\1wire\\2$port;" text]} {
        puts stderr "remove_ports: no output $port in $source"
        exit 1
    }
}

set stream [open $target w]
puts -nonewline $stream $text
close $stream
