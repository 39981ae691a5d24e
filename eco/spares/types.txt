# Spare cells of one cluster: type, master, count
inv    INVx2_ASAP7_75t_R     2
buf    BUFx2_ASAP7_75t_R     2
nand2  NAND2x1_ASAP7_75t_R   2
nor2   NOR2x1_ASAP7_75t_R    2
aoi22  AOI22x1_ASAP7_75t_R   1
oai22  OAI22x1_ASAP7_75t_R   1
xor2   XOR2x2_ASAP7_75t_R    1
dff    DFFHQNx1_ASAP7_75t_R  1
tiehi  TIEHIx1_ASAP7_75t_R   1
tielo  TIELOx1_ASAP7_75t_R   1
