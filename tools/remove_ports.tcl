set text [read stdin]
set header_end [string first ");" $text]
set header [string range $text 0 $header_end]
set body [string range $text [expr {$header_end + 1}] end]

# PORTS TO WIRES
# Each named output leaves the module's port list and is declared as a wire,
# so the logic that drives it stays in the netlist.
foreach port $argv {
    set name [string map {\[ \\[ \] \\] . \\.} $port]
    regsub -all "\\s*\\m$name\\M\\s*,|,\\s*\\m$name\\M(?=\\s*\\))" $header "" header
    if {![regsub "(\\n\\s*)output(\\s+(\\\[\[^\\\]\]*\\\]\\s*)?$name\\s*;)" $body "\\1wire\\2" body]} {
        puts stderr "remove_ports: no output $port"
        exit 1
    }
}
puts -nonewline "$header$body"
