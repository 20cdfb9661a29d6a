// Two crossing registers on clock_a whose inputs break the rule, for the crossing fan-in check
// request_direct takes its input from a register that reset_n clears at once. request_staged takes it from a
// register without reset that samples such a register.
module crossing_case(clock_a, clock_b, reset_n, data_in, data_out);
  input clock_a;
  input clock_b;
  input reset_n;
  input data_in;
  output data_out;
  wire high;
  wire cleared_q;
  wire staged_q;
  wire direct_q;
  wire request_q;
  wire receive_q;
  wire both;
  sg13g2_tiehi tie_high (
    .L_HI(high)
  );
  sg13g2_dfrbpq_1 cleared (
    .Q(cleared_q),
    .CLK(clock_a),
    .D(data_in),
    .RESET_B(reset_n)
  );
  sg13g2_dfrbpq_1 staged (
    .Q(staged_q),
    .CLK(clock_a),
    .D(cleared_q),
    .RESET_B(high)
  );
  sg13g2_dfrbpq_1 request_direct (
    .Q(direct_q),
    .CLK(clock_a),
    .D(cleared_q),
    .RESET_B(high)
  );
  sg13g2_dfrbpq_1 request_staged (
    .Q(request_q),
    .CLK(clock_a),
    .D(staged_q),
    .RESET_B(high)
  );
  sg13g2_and2_1 combine (
    .X(both),
    .A(direct_q),
    .B(request_q)
  );
  sg13g2_dfrbpq_1 receive (
    .Q(receive_q),
    .CLK(clock_b),
    .D(both),
    .RESET_B(reset_n)
  );
  sg13g2_buf_1 drive (
    .X(data_out),
    .A(receive_q)
  );
endmodule
