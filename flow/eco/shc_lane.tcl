# LANE_ID[5:4] read 1 (release 1.3). The read value of bit 4 and 5 is loaded
# into cfg_rdata when load_read (access with held_we low) is high; the fix
# ORs load_read & (held_addr == 0) into the D input of both flops:
#   D' = NAND2(a22oi output = ~D, AOI21(load_read, addr_zero, 0))
# load_read is _09379_ and held_addr == 0 is _09649_, both found by
# scripts/eco/find_nets.py on release 1.2's netlist.
set fix_spares {
  spare_g05_aoi21_0 sg13g2_a21oi_1
  spare_g05_nand2_0 sg13g2_nand2_1
  spare_g05_nand2_1 sg13g2_nand2_1
}
set fix_connections {
  {spare_g05_aoi21_0 A1 _09379_}
  {spare_g05_aoi21_0 A2 _09649_}
  {spare_g05_aoi21_0 Y eco_id_select_n}
  {spare_g05_nand2_0 A _09501_}
  {spare_g05_nand2_0 B eco_id_select_n}
  {spare_g05_nand2_0 Y eco_id_bit4}
  {spare_g05_nand2_1 A _09515_}
  {spare_g05_nand2_1 B eco_id_select_n}
  {spare_g05_nand2_1 Y eco_id_bit5}
  {u_lane_cfg.cfg_rdata[4]$_SDFFE_PP0P_ D eco_id_bit4}
  {u_lane_cfg.cfg_rdata[5]$_SDFFE_PP0P_ D eco_id_bit5}
}
