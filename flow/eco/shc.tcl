# ID[5:4] read 1 (release 1.3). response_data takes top_read in the state
# DECODE; the fix ORs (state == DECODE) & (address == 0) into the D input of
# bits 4 and 5:
#   D' = NAND2(a22oi output = ~D, AOI21(decode, address_zero, 0))
# decode is _03000_ and address == 0 is _02678_, both found by
# scripts/eco/find_nets.py on release 1.2's netlist.
set fix_spares {
  spare_g15_aoi21_0 sg13g2_a21oi_1
  spare_g15_nand2_0 sg13g2_nand2_1
  spare_g15_nand2_1 sg13g2_nand2_1
}
set fix_connections {
  {spare_g15_aoi21_0 A1 _03000_}
  {spare_g15_aoi21_0 A2 _02678_}
  {spare_g15_aoi21_0 Y eco_id_select_n}
  {spare_g15_nand2_0 A _03165_}
  {spare_g15_nand2_0 B eco_id_select_n}
  {spare_g15_nand2_0 Y eco_id_bit4}
  {spare_g15_nand2_1 A _03179_}
  {spare_g15_nand2_1 B eco_id_select_n}
  {spare_g15_nand2_1 Y eco_id_bit5}
  {u_cmd_parser.response_data[4]$_DFFE_PP_ D eco_id_bit4}
  {u_cmd_parser.response_data[5]$_DFFE_PP_ D eco_id_bit5}
}
