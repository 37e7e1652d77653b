# Filler and decap in every threshold flavour, since each row segment takes the implant of its neighbours
proc place_fill {} {
    set cells {}
    foreach vt {R L SL} {
        foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
            lappend cells ${name}_ASAP7_75t_$vt
        }
    }
    filler_placement $cells
}
