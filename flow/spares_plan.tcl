# spare cell plan, read by the spare stage and by its check

# one group, west to east in one row
# The tie cell sits in the middle so that every input it holds is within 2.7 um of it.
set spare_cells {
    inv_0   INVx2_ASAP7_75t_R
    nand2_0 NAND2x1_ASAP7_75t_R
    nor2_0  NOR2x1_ASAP7_75t_R
    aoi21   AOI21x1_ASAP7_75t_R
    xor2    XOR2x2_ASAP7_75t_R
    tielo   TIELOx1_ASAP7_75t_R
    flop    SDFHx1_ASAP7_75t_R
    oai21   OAI21x1_ASAP7_75t_R
    nor2_1  NOR2x1_ASAP7_75t_R
    nand2_1 NAND2x1_ASAP7_75t_R
    inv_1   INVx2_ASAP7_75t_R
    buf     BUFx4f_ASAP7_75t_R
}
set spare_tie tielo

# grid over the core, in um from the die origin
set spare_pitch 28.0
set spare_offset 14.0
set spare_reach 14.0

# extra groups beside the logic that a fix is most likely to touch, found by register names
set spare_units {
    apb    {u_apb.*}
    select {u_front.u_select.*}
    coder  {u_coder.*}
}
set spare_unit_exclude {u_apb.u_engine.* u_front.u_select.u_token_fifo.* u_coder.u_store.* u_coder.u_range_coder.*}
set spare_unit_groups 2

# groups that the stage must place: on the grid, and by unit
set spare_groups_planned {grid 63 unit 6}
