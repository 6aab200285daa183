// Cell audit case: approved cells, SLVT at 25% with tap and fill left out
module audit_good_cells;
  DFFHQNx1_ASAP7_75t_L    u_lvt_flop ();
  NAND2xp5_ASAP7_75t_R    u_rvt_nand ();
  INVx2_ASAP7_75t_SL      u_slvt_inverter ();
  fakeram7_128x64         u_macro ();
  TAPCELL_ASAP7_75t_L     u_tap ();
  FILLERxp5_ASAP7_75t_SL  u_fill ();
  DECAPx1_ASAP7_75t_SL    u_decap ();
endmodule
