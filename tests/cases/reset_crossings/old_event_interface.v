// The event interface of a667fbf, two index bits wide, in kit cells
module mbf_reset_sync(clk, rst_in_n, scan_mode, rst_out_n);
  input clk;
  input rst_in_n;
  input scan_mode;
  output rst_out_n;
  wire stage;
  wire released;
  wire one;
  sg13g2_tiehi _0_ (
    .L_HI(one)
  );
  sg13g2_dfrbpq_1 \stage$_DFF_PN0_  (
    .Q(stage),
    .CLK(clk),
    .D(one),
    .RESET_B(rst_in_n)
  );
  sg13g2_dfrbpq_1 \released$_DFF_PN0_  (
    .Q(released),
    .CLK(clk),
    .D(stage),
    .RESET_B(rst_in_n)
  );
  sg13g2_mux2_1 _1_ (
    .X(rst_out_n),
    .A0(released),
    .A1(rst_in_n),
    .S(scan_mode)
  );
endmodule

module mbf_sync(clk, rst_n, d, q);
  input clk;
  input rst_n;
  input d;
  output q;
  wire stage;
  sg13g2_dfrbpq_1 \stage$_DFF_PN0_  (
    .Q(stage),
    .CLK(clk),
    .D(d),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \q$_DFF_PN0_  (
    .Q(q),
    .CLK(clk),
    .D(stage),
    .RESET_B(rst_n)
  );
endmodule

module mbf_event_interface(clk_evt, clk, rst_n, rst_evt_n, scan_mode, evt_trigger, evt_index, evt_ready,
    shadow_full, trigger_valid, trigger_index, trigger_ready);
  input clk_evt;
  input clk;
  input rst_n;
  input rst_evt_n;
  input scan_mode;
  input evt_trigger;
  input [1:0] evt_index;
  output evt_ready;
  input shadow_full;
  output trigger_valid;
  output [1:0] trigger_index;
  output trigger_ready;
  wire both_reset_in_n;
  wire event_reset_n;
  wire ready_reset_n;
  wire acknowledge_seen;
  wire full_seen;
  wire request_seen;
  wire acknowledge_q;
  wire request_q;
  wire held_q;
  wire ready_q;
  wire request_ready_q;
  wire [1:0] held_index_q;
  wire [1:0] request_index_q;
  wire idle;
  wire busy;
  wire take;
  wire start;
  wire hold;
  wire one;
  wire _10_;
  wire _11_;
  wire _12_;
  wire _13_;
  wire _14_;
  wire _15_;
  wire _16_;
  wire _17_;
  wire _18_;
  wire [1:0] _19_;
  wire [1:0] _20_;
  wire [1:0] _21_;
  wire _22_;
  wire _23_;
  wire _24_;
  wire _25_;
  sg13g2_tiehi _0_ (
    .L_HI(one)
  );
  mbf_reset_sync u_event_reset (
    .clk(clk_evt),
    .rst_in_n(rst_evt_n),
    .scan_mode(scan_mode),
    .rst_out_n(event_reset_n)
  );
  sg13g2_and2_1 _1_ (
    .X(both_reset_in_n),
    .A(rst_n),
    .B(rst_evt_n)
  );
  mbf_reset_sync u_ready_reset (
    .clk(clk_evt),
    .rst_in_n(both_reset_in_n),
    .scan_mode(scan_mode),
    .rst_out_n(ready_reset_n)
  );
  mbf_sync u_acknowledge_sync (
    .clk(clk_evt),
    .rst_n(event_reset_n),
    .d(acknowledge_q),
    .q(acknowledge_seen)
  );
  mbf_sync u_full_sync (
    .clk(clk_evt),
    .rst_n(ready_reset_n),
    .d(shadow_full),
    .q(full_seen)
  );

  // idle, take, start
  sg13g2_nor2_1 _2_ (
    .Y(idle),
    .A(request_q),
    .B(acknowledge_seen)
  );
  sg13g2_inv_1 _3_ (
    .Y(busy),
    .A(idle)
  );
  sg13g2_and2_1 _4_ (
    .X(take),
    .A(evt_trigger),
    .B(ready_reset_n)
  );
  sg13g2_or2_1 _5_ (
    .X(_10_),
    .A(take),
    .B(held_q)
  );
  sg13g2_and2_1 _6_ (
    .X(start),
    .A(idle),
    .B(_10_)
  );
  sg13g2_and2_1 _7_ (
    .X(hold),
    .A(take),
    .B(busy)
  );

  // request and held trigger, cleared by rst_evt_n alone
  sg13g2_inv_1 _8_ (
    .Y(_11_),
    .A(acknowledge_seen)
  );
  sg13g2_and2_1 _9_ (
    .X(_12_),
    .A(request_q),
    .B(_11_)
  );
  sg13g2_or2_1 _30_ (
    .X(_13_),
    .A(start),
    .B(_12_)
  );
  sg13g2_dfrbpq_1 \request_q$_DFFE_PN0P_  (
    .Q(request_q),
    .CLK(clk_evt),
    .D(_13_),
    .RESET_B(event_reset_n)
  );
  sg13g2_inv_1 _31_ (
    .Y(_14_),
    .A(start)
  );
  sg13g2_and2_1 _32_ (
    .X(_15_),
    .A(held_q),
    .B(_14_)
  );
  sg13g2_or2_1 _33_ (
    .X(_16_),
    .A(hold),
    .B(_15_)
  );
  sg13g2_dfrbpq_1 \held_q$_DFFE_PN0P_  (
    .Q(held_q),
    .CLK(clk_evt),
    .D(_16_),
    .RESET_B(event_reset_n)
  );

  // index and flag, without a reset
  sg13g2_mux2_1 _34_ (
    .X(_19_[0]),
    .A0(held_index_q[0]),
    .A1(evt_index[0]),
    .S(hold)
  );
  sg13g2_mux2_1 _35_ (
    .X(_19_[1]),
    .A0(held_index_q[1]),
    .A1(evt_index[1]),
    .S(hold)
  );
  sg13g2_dfrbpq_1 \held_index_q[0]$_DFFE_PP_  (
    .Q(held_index_q[0]),
    .CLK(clk_evt),
    .D(_19_[0]),
    .RESET_B(one)
  );
  sg13g2_dfrbpq_1 \held_index_q[1]$_DFFE_PP_  (
    .Q(held_index_q[1]),
    .CLK(clk_evt),
    .D(_19_[1]),
    .RESET_B(one)
  );
  sg13g2_mux2_1 _36_ (
    .X(_20_[0]),
    .A0(held_index_q[0]),
    .A1(evt_index[0]),
    .S(take)
  );
  sg13g2_mux2_1 _37_ (
    .X(_20_[1]),
    .A0(held_index_q[1]),
    .A1(evt_index[1]),
    .S(take)
  );
  sg13g2_mux2_1 _38_ (
    .X(_21_[0]),
    .A0(request_index_q[0]),
    .A1(_20_[0]),
    .S(start)
  );
  sg13g2_mux2_1 _39_ (
    .X(_21_[1]),
    .A0(request_index_q[1]),
    .A1(_20_[1]),
    .S(start)
  );
  sg13g2_dfrbpq_1 \request_index_q[0]$_DFFE_PP_  (
    .Q(request_index_q[0]),
    .CLK(clk_evt),
    .D(_21_[0]),
    .RESET_B(one)
  );
  sg13g2_dfrbpq_1 \request_index_q[1]$_DFFE_PP_  (
    .Q(request_index_q[1]),
    .CLK(clk_evt),
    .D(_21_[1]),
    .RESET_B(one)
  );
  sg13g2_and2_1 _40_ (
    .X(_17_),
    .A(take),
    .B(ready_q)
  );
  sg13g2_mux2_1 _41_ (
    .X(_18_),
    .A0(request_ready_q),
    .A1(_17_),
    .S(start)
  );
  sg13g2_dfrbpq_1 \request_ready_q$_DFFE_PP_  (
    .Q(request_ready_q),
    .CLK(clk_evt),
    .D(_18_),
    .RESET_B(one)
  );

  // ready
  sg13g2_inv_1 _42_ (
    .Y(_22_),
    .A(held_q)
  );
  sg13g2_inv_1 _43_ (
    .Y(_23_),
    .A(take)
  );
  sg13g2_and4_1 _44_ (
    .X(_24_),
    .A(full_seen),
    .B(idle),
    .C(_22_),
    .D(_23_)
  );
  sg13g2_dfrbpq_1 \ready_q$_DFF_PN0_  (
    .Q(ready_q),
    .CLK(clk_evt),
    .D(_24_),
    .RESET_B(ready_reset_n)
  );
  assign evt_ready = ready_q;

  // fabric side
  mbf_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request_q),
    .q(request_seen)
  );
  sg13g2_dfrbpq_1 \acknowledge_q$_DFF_PN0_  (
    .Q(acknowledge_q),
    .CLK(clk),
    .D(request_seen),
    .RESET_B(rst_n)
  );
  sg13g2_inv_1 _45_ (
    .Y(_25_),
    .A(acknowledge_q)
  );
  sg13g2_and2_1 _46_ (
    .X(trigger_valid),
    .A(request_seen),
    .B(_25_)
  );
  assign trigger_index = request_index_q;
  assign trigger_ready = request_ready_q;
endmodule

module mbf_top(clk, clk_evt, rst_n, rst_evt_n, evt_trigger, evt_index, evt_ready, trigger_valid, trigger_index,
    trigger_ready, scan_en, scan_mode, scan_in, scan_out);
  input clk;
  input clk_evt;
  input rst_n;
  input rst_evt_n;
  input evt_trigger;
  input [1:0] evt_index;
  output evt_ready;
  output trigger_valid;
  output [1:0] trigger_index;
  output trigger_ready;
  input scan_en;
  input scan_mode;
  input scan_in;
  output scan_out;
  wire shadow_full;
  wire one;
  sg13g2_tiehi _0_ (
    .L_HI(one)
  );
  mbf_event_interface u_event_interface (
    .clk_evt(clk_evt),
    .clk(clk),
    .rst_n(rst_n),
    .rst_evt_n(rst_evt_n),
    .scan_mode(scan_mode),
    .evt_trigger(evt_trigger),
    .evt_index({ evt_index[1], evt_index[0] }),
    .evt_ready(evt_ready),
    .shadow_full(shadow_full),
    .trigger_valid(trigger_valid),
    .trigger_index(trigger_index),
    .trigger_ready(trigger_ready)
  );
  sg13g2_dfrbpq_1 \u_sequencer.shadow_full_q$_DFF_PN0_  (
    .Q(shadow_full),
    .CLK(clk),
    .D(trigger_valid),
    .RESET_B(rst_n)
  );

  // A pin register that takes rst_n at D, and a scan register whose scan
  // data is a reset that scan_en keeps out
  sg13g2_dfrbpq_1 \u_event_map.held_read_q$_DFF_P_  (
    .Q(scan_out),
    .CLK(clk),
    .D(rst_n),
    .RESET_B(one)
  );
  sg13g2_sdfrbpq_1 \u_output.frame_q$_DFF_P_  (
    .Q(),
    .CLK(clk),
    .D(scan_in),
    .RESET_B(one),
    .SCD(rst_n),
    .SCE(scan_en)
  );
endmodule
