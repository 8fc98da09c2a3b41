# Top spare-cell plan, derived in the specification, section Floorplan

# kind, master and count of a group
set spare_group {
  inv   INVx1_ASAP7_75t_R    2
  nand2 NAND2x1_ASAP7_75t_R  2
  nor2  NOR2x1_ASAP7_75t_R   1
  and2  AND2x2_ASAP7_75t_R   1
  or2   OR2x2_ASAP7_75t_R    1
  and4  AND4x1_ASAP7_75t_R   1
  xor2  XOR2x1_ASAP7_75t_R   1
  ao22  AO22x1_ASAP7_75t_R   1
  buf   BUFx2_ASAP7_75t_R    1
  dff   DFFHQNx1_ASAP7_75t_R 1
}
set spare_ties {TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R}

# regions in um from the core's south-west corner, with columns and rows of
# groups: the north band (ingress, dispatch, tile buffer, MBIST and TAP) and
# the output pipeline's band under the slices
set spare_regions {
  {0 168.48 422.496 211.14 10 1}
  {0 0      422.496 20.79  6 1}
}

set spare_keepout 2.0
set spare_reach   58.0
