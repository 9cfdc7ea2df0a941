set ::spare_kit {
  inv   INVx2_ASAP7_75t_L   2
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2  NOR2x1_ASAP7_75t_L  2
  and2  AND2x2_ASAP7_75t_L  2
  or2   OR2x2_ASAP7_75t_L   1
  ao21  AO21x1_ASAP7_75t_L  2
  oa21  OA21x2_ASAP7_75t_L  1
  ao22  AO22x1_ASAP7_75t_L  1
  xor2  XOR2x2_ASAP7_75t_L  1
  xnor2 XNOR2x2_ASAP7_75t_L 1
  buf   BUFx4_ASAP7_75t_L   1
  flop  SDFHx1_ASAP7_75t_L  2
}
set ::spare_tie_master TIELOx1_ASAP7_75t_L
