.SUBCKT INVx1_ASAP7_75t_R A VDD VSS Y
MM0 Y A VSS VSS nmos_rvt w=81.0n l=20n nfin=3
MM1 Y A VDD VDD pmos_rvt w=81.0n l=20n nfin=3
.ENDS

.SUBCKT NAND2x1_ASAP7_75t_R A B VDD VSS Y
MM0 Y A net0 VSS nmos_rvt w=81.0n l=20n nfin=3
MM1 net0 B VSS VSS nmos_rvt w=81.0n l=20n nfin=3
MM2 Y A VDD pmos_rvt w=81.0n l=20n nfin=3
MM3 Y B VDD VDD pmos_rvt w=81.0n l=20n nfin=3
.ENDS
