# The buffer of a port's own: the only cell on the port's net, if that cell is a buffer.
proc port_buffer_of {net} {
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} { return "" }
    set inst [[lindex $iterms 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return "" }
    return $inst
}
