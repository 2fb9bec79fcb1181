# the range counter's OAI21 recorded on the overflow counter's clock gate enable
s/^range 32 spare_g32_oai21_1 OAI21x1_ASAP7_75t_R B .*/range 32 spare_g32_oai21_1 OAI21x1_ASAP7_75t_R B u_regs.u_count_overflow.u_icg._01_/
# a cell of group 5 named as used, though it is still tied
$a expired 5 spare_g5_nand2_1 NAND2x1_ASAP7_75t_R A u_regs.u_count_expired.saturate_enable_n
