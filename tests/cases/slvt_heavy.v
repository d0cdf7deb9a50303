// Three inverters in a row, two of them SLVT, so the SLVT share is 67% and the check must fail.
module slvt_heavy (
  input  wire data_in,
  output wire data_out
);

  wire first;
  wire second;

  INVx1_ASAP7_75t_SL u_first (
    .A (data_in),
    .Y (first)
  );

  INVx1_ASAP7_75t_R u_second (
    .A (first),
    .Y (second)
  );

  INVx1_ASAP7_75t_SL u_third (
    .A (second),
    .Y (data_out)
  );

endmodule
