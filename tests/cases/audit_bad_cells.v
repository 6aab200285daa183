// Cell audit case: every removed class once, and SLVT above its share
module audit_bad_cells;
  INVx1_ASAP7_75t_L       u_lvt_inverter ();
  NAND2xp33_ASAP7_75t_R   u_xp33_nand ();
  AOI322xp5_ASAP7_75t_L   u_seven_input_aoi ();
  DFFHQNx1_ASAP7_75t_SL   u_slvt_flop ();
  DHLx1_ASAP7_75t_SL      u_slvt_latch ();
  ICGx1_ASAP7_75t_SL      u_slvt_clock_gate ();
  INVx2_ASAP7_75t_SL      u_slvt_inverter ();
  TAPCELL_ASAP7_75t_L     u_tap ();
endmodule
