# The notch as built: the hard placement blockage in the north-east corner of the die

proc notch_box {block} {
    set die [$block getDieArea]
    set found {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
            lappend found $box
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] placement blockages reach the north-east corner of the die, not one"
    }
    return [lindex $found 0]
}
