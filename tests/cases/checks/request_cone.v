module wfe_top (clk, rst_n, req_ready, req_valid, req_data, fetch_valid, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input req_ready;
  output req_valid;
  output [1:0] req_data;
  input fetch_valid;
  input scan_en;
  input scan_in;
  output scan_out;
  wire ready;
  wire empty;
  wire load;
  wire load_copy;
  wire next_valid;
  wire next_data;
  wire next_skid;
  wire pulse;
  wire pulse_n;
  wire next_slot;
  wire gated_clk;
  wire valid_n;
  wire [1:0] data_n;
  wire skid_n;
  wire skid_data_n;
  wire fetch_n;
  wire group_n;
  wire slot_n;
  wire [45:0] \u_cache.rd ;

  // output register
  BUFx2_ASAP7_75t_L input1 (.A(req_ready), .Y(ready));
  HB1xp67_ASAP7_75t_L hold1 (.A(valid_n), .Y(empty));
  OR2x2_ASAP7_75t_L _01_ (.A(empty), .B(ready), .Y(load));
  assign load_copy = load;
  AO21x1_ASAP7_75t_L _02_ (.A1(load_copy), .A2(fetch_valid), .B(skid_n), .Y(next_valid));
  DFFHQNx1_ASAP7_75t_L \u_req.req_valid$_SDFFE_PP0P_  (.CLK(clk), .D(next_valid), .QN(valid_n));
  INVx1_ASAP7_75t_L output1 (.A(valid_n), .Y(req_valid));
  NAND2x1_ASAP7_75t_L _03_ (.A(load), .B(fetch_valid), .Y(next_data));
  SDFHx1_ASAP7_75t_L \u_req.req_data[1]$_SDFFE_PP0P_  (.CLK(clk), .D(next_data), .SE(scan_en), .SI(scan_in),
    .QN(data_n[1]));
  SDFHx1_ASAP7_75t_L \u_req.req_data[0]$_SDFFE_PP0P_  (.CLK(clk), .D(next_data), .SE(scan_en), .SI(data_n[1]),
    .QN(data_n[0]));
  INVx1_ASAP7_75t_L output2 (.A(data_n[1]), .Y(req_data[1]));
  INVx1_ASAP7_75t_L output3 (.A(data_n[0]), .Y(req_data[0]));
  INVx1_ASAP7_75t_L output4 (.A(data_n[0]), .Y(scan_out));

  // skid register, its data behind a clock gate
  NOR2x1_ASAP7_75t_L _04_ (.A(load), .B(empty), .Y(next_skid));
  DFFHQNx1_ASAP7_75t_L \u_req.skid_valid$_SDFF_PP0_  (.CLK(clk), .D(next_skid), .QN(skid_n));
  ICGx1_ASAP7_75t_L \u_req.skid_gate  (.CLK(clk), .ENA(skid_n), .SE(scan_en), .GCLK(gated_clk));
  DFFHQNx1_ASAP7_75t_L \u_req.skid_data[4]$_DFFE_PP_  (.CLK(gated_clk), .D(fetch_valid), .QN(skid_data_n));

  // pulse registers
  AND3x1_ASAP7_75t_L _05_ (.A(ready), .B(rst_n), .C(data_n[1]), .Y(pulse));
  INVx1_ASAP7_75t_L _06_ (.A(pulse), .Y(pulse_n));
  DFFHQNx1_ASAP7_75t_L \u_req.fetch_pulse$_SDFF_PP0_  (.CLK(clk), .D(pulse), .QN(fetch_n));
  DFFHQNx1_ASAP7_75t_L \u_req.group_pulse$_SDFF_PP0_  (.CLK(clk), .D(pulse_n), .QN(group_n));

  // slot state, outside the cone
  AND2x2_ASAP7_75t_L _07_ (.A(fetch_valid), .B(rst_n), .Y(next_slot));
  DFFHQNx1_ASAP7_75t_L \u_req.slot_state[3]$_SDFFE_PP0P_  (.CLK(clk), .D(next_slot), .QN(slot_n));

  // a macro on constants and registers
  fakeram_32x46 \u_cache.u_tag.u_macro  (.clk(clk), .rd_out(\u_cache.rd ), .we_in(1'b0), .ce_in(slot_n),
    .addr_in({ 4'b0000, skid_n }), .wd_in({ 44'd0, data_n }));
  TAPCELL_ASAP7_75t_L TAP_0 ();
endmodule
