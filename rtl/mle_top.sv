// Top level of the list-matching and triggered-operation engine.
module mle_top (
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,

  input  logic hdr_valid,
  input  logic [191:0] hdr_data,
  output logic hdr_ready,
  input  logic ev_valid,
  input  logic [47:0] ev_data,
  output logic ev_ready,
  input  logic app_valid,
  input  logic [271:0] app_data,
  output logic app_ready,

  output logic res_valid,
  output logic [127:0] res_data,
  input  logic res_ready,
  output logic cmd_valid,
  output logic [127:0] cmd_data,
  input  logic cmd_ready,

  input  logic ring_i_valid,
  input  logic [47:0] ring_i_data,
  output logic ring_i_ready,
  output logic ring_o_valid,
  output logic [47:0] ring_o_data,
  input  logic ring_o_ready,

  input  logic scan_en,
  input  logic [4:0] scan_in,
  output logic [4:0] scan_out
);

  // Scan chains are stitched in the flow, which replaces this tie.
  assign scan_out = 5'b00000;

  // RESETS
  logic core_rst_sync_n;
  logic ring_rst_sync_n;
  logic hub_rst_n;
  logic [1:0] station_rst_n;
  logic [7:0] slice_rst_n;
  logic hub_ring_rst_n;
  logic [7:0] slice_ring_rst_n;

  rst_sync u_rst_sync (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .core_rst_sync_n(core_rst_sync_n),
    .ring_rst_sync_n(ring_rst_sync_n)
  );

  reset_tree u_reset_tree (
    .clk(clk),
    .core_rst_sync_n(core_rst_sync_n),
    .ring_clk(ring_clk),
    .ring_rst_sync_n(ring_rst_sync_n),
    .hub_rst_n(hub_rst_n),
    .station_rst_n(station_rst_n),
    .slice_rst_n(slice_rst_n),
    .hub_ring_rst_n(hub_ring_rst_n),
    .slice_ring_rst_n(slice_ring_rst_n)
  );

  // SLICE PORT NETS
  logic [7:0] slice_hdr_valid;
  logic [7:0] slice_hdr_credit;
  logic [7:0] slice_ev_valid;
  logic [7:0] slice_ev_credit;
  logic [7:0] slice_loop_valid;
  logic [7:0] slice_loop_credit;
  logic [7:0] slice_app_valid;
  logic [7:0] slice_app_credit;
  logic [7:0] slice_res_valid;
  logic [7:0][127:0] slice_res_data;
  logic [7:0] slice_res_credit;
  logic [7:0] slice_cmd_valid;
  logic [7:0][127:0] slice_cmd_data;
  logic [7:0] slice_cmd_credit;
  logic [8:0] ring_valid;              // link k enters slice k, link 8 leaves slice 7
  logic [8:0][47:0] ring_data;
  logic [8:0] ring_ready;
  logic [7:0][1:0] slice_scan_out;     // read once the chains are stitched

  // HUB INPUT LANES
  logic [5:0] hdr_south_valid;
  logic [191:0] hdr_south_data;
  logic [5:0] hdr_south_credit;
  logic [191:0] west_hdr_data;
  logic [5:0] ev_south_valid;
  logic [47:0] ev_south_data;
  logic [5:0] ev_south_credit;
  logic [47:0] west_ev_data;
  logic [5:0] loop_south_valid;
  logic [47:0] loop_south_data;
  logic [5:0] loop_south_credit;
  logic [47:0] west_loop_data;
  logic [5:0] app_south_valid;
  logic [271:0] app_south_data;
  logic [5:0] app_south_credit;
  logic [271:0] west_app_data;
  logic hdr_credits_in;
  logic ev_credits_in;
  logic app_credits_in;
  logic [7:0] app_lists_held;          // list appends waiting in the hub, by slice
  logic loop_credits_in;
  logic credit_start;
  logic loop_valid;
  logic [47:0] loop_data;
  logic loop_ready;

  hub_in #(
    .WIDTH(192),
    .SKID(1'b1)
  ) u_hub_hdr (
    .clk(clk),
    .rst_n(hub_rst_n),
    .scan_en(scan_en),
    .core_ok(core_rst_sync_n),
    .in_valid(hdr_valid),
    .in_data(hdr_data),
    .in_ready(hdr_ready),
    .south_valid(hdr_south_valid),
    .south_data(hdr_south_data),
    .south_credit(hdr_south_credit),
    .west_valid(slice_hdr_valid[7:6]),
    .west_data(west_hdr_data),
    .west_credit(slice_hdr_credit[7:6]),
    .credits_in(hdr_credits_in),
    .credits_ready(credit_start),
    .hold(app_lists_held),
    .lists_held()
  );

  hub_in #(
    .WIDTH(48),
    .SKID(1'b1)
  ) u_hub_ev (
    .clk(clk),
    .rst_n(hub_rst_n),
    .scan_en(scan_en),
    .core_ok(core_rst_sync_n),
    .in_valid(ev_valid),
    .in_data(ev_data),
    .in_ready(ev_ready),
    .south_valid(ev_south_valid),
    .south_data(ev_south_data),
    .south_credit(ev_south_credit),
    .west_valid(slice_ev_valid[7:6]),
    .west_data(west_ev_data),
    .west_credit(slice_ev_credit[7:6]),
    .credits_in(ev_credits_in),
    .credits_ready(credit_start),
    .hold('0),
    .lists_held()
  );

  hub_in #(
    .WIDTH(272),
    .SKID(1'b1),
    .APPENDS(1'b1)
  ) u_hub_app (
    .clk(clk),
    .rst_n(hub_rst_n),
    .scan_en(scan_en),
    .core_ok(core_rst_sync_n),
    .in_valid(app_valid),
    .in_data(app_data),
    .in_ready(app_ready),
    .south_valid(app_south_valid),
    .south_data(app_south_data),
    .south_credit(app_south_credit),
    .west_valid(slice_app_valid[7:6]),
    .west_data(west_app_data),
    .west_credit(slice_app_credit[7:6]),
    .credits_in(app_credits_in),
    .credits_ready(credit_start),
    .hold('0),
    .lists_held(app_lists_held)
  );

  hub_in #(
    .WIDTH(48),
    .SKID(1'b0)
  ) u_hub_loop (
    .clk(clk),
    .rst_n(hub_rst_n),
    .scan_en(scan_en),
    .core_ok(core_rst_sync_n),
    .in_valid(loop_valid),
    .in_data(loop_data),
    .in_ready(loop_ready),
    .south_valid(loop_south_valid),
    .south_data(loop_south_data),
    .south_credit(loop_south_credit),
    .west_valid(slice_loop_valid[7:6]),
    .west_data(west_loop_data),
    .west_credit(slice_loop_credit[7:6]),
    .credits_in(loop_credits_in),
    .credits_ready(credit_start),
    .hold('0),
    .lists_held()
  );

  assign credit_start = hdr_credits_in && ev_credits_in && app_credits_in && loop_credits_in;

  // SPINE STATIONS
  logic [191:0] near_hdr_data;
  logic [47:0] near_ev_data;
  logic [47:0] near_loop_data;
  logic [271:0] near_app_data;
  logic [191:0] far_hdr_data;
  logic [47:0] far_ev_data;
  logic [47:0] far_loop_data;
  logic [271:0] far_app_data;
  logic [7:0] queue_credit;
  logic far_res_valid;
  logic [127:0] far_res_data;
  logic far_res_credit;
  logic far_cmd_valid;
  logic [130:0] far_cmd_data;
  logic far_cmd_credit;
  logic near_res_valid;
  logic [127:0] near_res_data;
  logic near_res_credit;
  logic near_cmd_valid;
  logic [130:0] near_cmd_data;
  logic near_cmd_credit;

  spine_station #(
    .SLICES(3),
    .FIRST_SLICE(0)
  ) u_near_station (
    .clk(clk),
    .rst_n(station_rst_n[0]),
    .scan_en(scan_en),
    .credit_start(credit_start),
    .steer_hdr_valid(hdr_south_valid[2:0]),
    .steer_hdr_data(hdr_south_data),
    .steer_ev_valid(ev_south_valid[2:0]),
    .steer_ev_data(ev_south_data),
    .steer_loop_valid(loop_south_valid[2:0]),
    .steer_loop_data(loop_south_data),
    .steer_app_valid(app_south_valid[2:0]),
    .steer_app_data(app_south_data),
    .hdr_credit(hdr_south_credit[2:0]),
    .ev_credit(ev_south_credit[2:0]),
    .loop_credit(loop_south_credit[2:0]),
    .app_credit(app_south_credit[2:0]),
    .slice_hdr_valid(slice_hdr_valid[2:0]),
    .slice_hdr_data(near_hdr_data),
    .slice_hdr_credit(slice_hdr_credit[2:0]),
    .slice_ev_valid(slice_ev_valid[2:0]),
    .slice_ev_data(near_ev_data),
    .slice_ev_credit(slice_ev_credit[2:0]),
    .slice_loop_valid(slice_loop_valid[2:0]),
    .slice_loop_data(near_loop_data),
    .slice_loop_credit(slice_loop_credit[2:0]),
    .slice_app_valid(slice_app_valid[2:0]),
    .slice_app_data(near_app_data),
    .slice_app_credit(slice_app_credit[2:0]),
    .slice_res_valid(slice_res_valid[2:0]),
    .slice_res_data(slice_res_data[2:0]),
    .slice_res_credit(slice_res_credit[2:0]),
    .slice_cmd_valid(slice_cmd_valid[2:0]),
    .slice_cmd_data(slice_cmd_data[2:0]),
    .slice_cmd_credit(slice_cmd_credit[2:0]),
    .queue_credit(queue_credit[2:0]),
    .up_res_valid(far_res_valid),
    .up_res_data(far_res_data),
    .up_res_credit(far_res_credit),
    .up_cmd_valid(far_cmd_valid),
    .up_cmd_data(far_cmd_data),
    .up_cmd_credit(far_cmd_credit),
    .down_res_valid(near_res_valid),
    .down_res_data(near_res_data),
    .down_res_credit(near_res_credit),
    .down_cmd_valid(near_cmd_valid),
    .down_cmd_data(near_cmd_data),
    .down_cmd_credit(near_cmd_credit)
  );

  // Nothing lies east of the far station, so its bus input is tied off.
  spine_station #(
    .SLICES(3),
    .FIRST_SLICE(3)
  ) u_far_station (
    .clk(clk),
    .rst_n(station_rst_n[1]),
    .scan_en(scan_en),
    .credit_start(credit_start),
    .steer_hdr_valid(hdr_south_valid[5:3]),
    .steer_hdr_data(hdr_south_data),
    .steer_ev_valid(ev_south_valid[5:3]),
    .steer_ev_data(ev_south_data),
    .steer_loop_valid(loop_south_valid[5:3]),
    .steer_loop_data(loop_south_data),
    .steer_app_valid(app_south_valid[5:3]),
    .steer_app_data(app_south_data),
    .hdr_credit(hdr_south_credit[5:3]),
    .ev_credit(ev_south_credit[5:3]),
    .loop_credit(loop_south_credit[5:3]),
    .app_credit(app_south_credit[5:3]),
    .slice_hdr_valid(slice_hdr_valid[5:3]),
    .slice_hdr_data(far_hdr_data),
    .slice_hdr_credit(slice_hdr_credit[5:3]),
    .slice_ev_valid(slice_ev_valid[5:3]),
    .slice_ev_data(far_ev_data),
    .slice_ev_credit(slice_ev_credit[5:3]),
    .slice_loop_valid(slice_loop_valid[5:3]),
    .slice_loop_data(far_loop_data),
    .slice_loop_credit(slice_loop_credit[5:3]),
    .slice_app_valid(slice_app_valid[5:3]),
    .slice_app_data(far_app_data),
    .slice_app_credit(slice_app_credit[5:3]),
    .slice_res_valid(slice_res_valid[5:3]),
    .slice_res_data(slice_res_data[5:3]),
    .slice_res_credit(slice_res_credit[5:3]),
    .slice_cmd_valid(slice_cmd_valid[5:3]),
    .slice_cmd_data(slice_cmd_data[5:3]),
    .slice_cmd_credit(slice_cmd_credit[5:3]),
    .queue_credit(queue_credit[5:3]),
    .up_res_valid(1'b0),
    .up_res_data(128'd0),
    .up_res_credit(),
    .up_cmd_valid(1'b0),
    .up_cmd_data(131'd0),
    .up_cmd_credit(),
    .down_res_valid(far_res_valid),
    .down_res_data(far_res_data),
    .down_res_credit(far_res_credit),
    .down_cmd_valid(far_cmd_valid),
    .down_cmd_data(far_cmd_data),
    .down_cmd_credit(far_cmd_credit)
  );

  // HUB MERGE
  logic queue_valid;
  logic [130:0] queue_data;

  hub_merge #(
    .INPUTS(3),
    .WIDTH(128),
    .INITIAL_CREDITS(2),
    .GRANT_CREDITS(1'b1),
    .SKID(1'b1)
  ) u_res_merge (
    .clk(clk),
    .rst_n(hub_rst_n),
    .scan_en(scan_en),
    .core_ok(core_rst_sync_n),
    .credit_start(credit_start),
    .in_valid({near_res_valid, slice_res_valid[7:6]}),
    .in_data({near_res_data, slice_res_data[7:6]}),
    .in_credit({near_res_credit, slice_res_credit[7:6]}),
    .return_credit('0),
    .out_valid(res_valid),
    .out_data(res_data),
    .out_ready(res_ready)
  );

  hub_merge #(
    .INPUTS(3),
    .WIDTH(131),
    .INITIAL_CREDITS(0),
    .GRANT_CREDITS(1'b0),
    .SKID(1'b0)
  ) u_cmd_merge (
    .clk(clk),
    .rst_n(hub_rst_n),
    .scan_en(scan_en),
    .core_ok(1'b1),
    .credit_start(credit_start),
    .in_valid({near_cmd_valid, slice_cmd_valid[7:6]}),
    .in_data({near_cmd_data, 3'd7, slice_cmd_data[7], 3'd6, slice_cmd_data[6]}),
    .in_credit({near_cmd_credit, slice_cmd_credit[7:6]}),
    .return_credit({1'b0, queue_credit[7:6]}),
    .out_valid(queue_valid),
    .out_data(queue_data),
    .out_ready(1'b1)
  );

  // ISSUE QUEUE
  logic [4:0] iq_level;
  logic loop_sent;

  issue_queue u_issue_queue (
    .clk(clk),
    .rst_n(hub_rst_n),
    .scan_en(scan_en),
    .core_ok(core_rst_sync_n),
    .credit_start(credit_start),
    .in_valid(queue_valid),
    .in_data(queue_data[127:0]),
    .in_slice(queue_data[130:128]),
    .cmd_valid(cmd_valid),
    .cmd_data(cmd_data),
    .cmd_ready(cmd_ready),
    .loop_valid(loop_valid),
    .loop_data(loop_data),
    .loop_ready(loop_ready),
    .slice_credit(queue_credit),
    .level(iq_level),
    .loop_sent(loop_sent)
  );

  // CONFIGURATION RING
  ring_hub u_ring_hub (
    .ring_clk(ring_clk),
    .ring_rst_n(hub_ring_rst_n),
    .ring_ok(ring_rst_sync_n),
    .clk(clk),
    .rst_n(hub_rst_n),
    .ring_i_valid(ring_i_valid),
    .ring_i_data(ring_i_data),
    .ring_i_ready(ring_i_ready),
    .ring_o_valid(ring_o_valid),
    .ring_o_data(ring_o_data),
    .ring_o_ready(ring_o_ready),
    .first_valid(ring_valid[0]),
    .first_data(ring_data[0]),
    .first_ready(ring_ready[0]),
    .last_valid(ring_valid[8]),
    .last_data(ring_data[8]),
    .last_ready(ring_ready[8]),
    .iq_level(iq_level),
    .loop_sent(loop_sent)
  );

  // SLICES
  // Slices 0 to 5 form the south leg from the hub outward, 6 and 7 the west leg.
  mle_slice u_slice0 (
    .clk(clk),
    .rst_n(slice_rst_n[0]),
    .ring_clk(ring_clk),
    .ring_rst_n(slice_ring_rst_n[0]),
    .slice_id(3'd0),
    .hdr_valid(slice_hdr_valid[0]),
    .hdr_data(near_hdr_data),
    .hdr_credit(slice_hdr_credit[0]),
    .ev_valid(slice_ev_valid[0]),
    .ev_data(near_ev_data),
    .ev_credit(slice_ev_credit[0]),
    .ev_loop_valid(slice_loop_valid[0]),
    .ev_loop_data(near_loop_data),
    .ev_loop_credit(slice_loop_credit[0]),
    .app_valid(slice_app_valid[0]),
    .app_data(near_app_data),
    .app_credit(slice_app_credit[0]),
    .res_valid(slice_res_valid[0]),
    .res_data(slice_res_data[0]),
    .res_credit(slice_res_credit[0]),
    .cmd_valid(slice_cmd_valid[0]),
    .cmd_data(slice_cmd_data[0]),
    .cmd_credit(slice_cmd_credit[0]),
    .ring_i_valid(ring_valid[0]),
    .ring_i_data(ring_data[0]),
    .ring_i_ready(ring_ready[0]),
    .ring_o_valid(ring_valid[1]),
    .ring_o_data(ring_data[1]),
    .ring_o_ready(ring_ready[1]),
    .scan_en(scan_en),
    .scan_in(2'b00),
    .scan_out(slice_scan_out[0])
  );

  mle_slice u_slice1 (
    .clk(clk),
    .rst_n(slice_rst_n[1]),
    .ring_clk(ring_clk),
    .ring_rst_n(slice_ring_rst_n[1]),
    .slice_id(3'd1),
    .hdr_valid(slice_hdr_valid[1]),
    .hdr_data(near_hdr_data),
    .hdr_credit(slice_hdr_credit[1]),
    .ev_valid(slice_ev_valid[1]),
    .ev_data(near_ev_data),
    .ev_credit(slice_ev_credit[1]),
    .ev_loop_valid(slice_loop_valid[1]),
    .ev_loop_data(near_loop_data),
    .ev_loop_credit(slice_loop_credit[1]),
    .app_valid(slice_app_valid[1]),
    .app_data(near_app_data),
    .app_credit(slice_app_credit[1]),
    .res_valid(slice_res_valid[1]),
    .res_data(slice_res_data[1]),
    .res_credit(slice_res_credit[1]),
    .cmd_valid(slice_cmd_valid[1]),
    .cmd_data(slice_cmd_data[1]),
    .cmd_credit(slice_cmd_credit[1]),
    .ring_i_valid(ring_valid[1]),
    .ring_i_data(ring_data[1]),
    .ring_i_ready(ring_ready[1]),
    .ring_o_valid(ring_valid[2]),
    .ring_o_data(ring_data[2]),
    .ring_o_ready(ring_ready[2]),
    .scan_en(scan_en),
    .scan_in(2'b00),
    .scan_out(slice_scan_out[1])
  );

  mle_slice u_slice2 (
    .clk(clk),
    .rst_n(slice_rst_n[2]),
    .ring_clk(ring_clk),
    .ring_rst_n(slice_ring_rst_n[2]),
    .slice_id(3'd2),
    .hdr_valid(slice_hdr_valid[2]),
    .hdr_data(near_hdr_data),
    .hdr_credit(slice_hdr_credit[2]),
    .ev_valid(slice_ev_valid[2]),
    .ev_data(near_ev_data),
    .ev_credit(slice_ev_credit[2]),
    .ev_loop_valid(slice_loop_valid[2]),
    .ev_loop_data(near_loop_data),
    .ev_loop_credit(slice_loop_credit[2]),
    .app_valid(slice_app_valid[2]),
    .app_data(near_app_data),
    .app_credit(slice_app_credit[2]),
    .res_valid(slice_res_valid[2]),
    .res_data(slice_res_data[2]),
    .res_credit(slice_res_credit[2]),
    .cmd_valid(slice_cmd_valid[2]),
    .cmd_data(slice_cmd_data[2]),
    .cmd_credit(slice_cmd_credit[2]),
    .ring_i_valid(ring_valid[2]),
    .ring_i_data(ring_data[2]),
    .ring_i_ready(ring_ready[2]),
    .ring_o_valid(ring_valid[3]),
    .ring_o_data(ring_data[3]),
    .ring_o_ready(ring_ready[3]),
    .scan_en(scan_en),
    .scan_in(2'b00),
    .scan_out(slice_scan_out[2])
  );

  mle_slice u_slice3 (
    .clk(clk),
    .rst_n(slice_rst_n[3]),
    .ring_clk(ring_clk),
    .ring_rst_n(slice_ring_rst_n[3]),
    .slice_id(3'd3),
    .hdr_valid(slice_hdr_valid[3]),
    .hdr_data(far_hdr_data),
    .hdr_credit(slice_hdr_credit[3]),
    .ev_valid(slice_ev_valid[3]),
    .ev_data(far_ev_data),
    .ev_credit(slice_ev_credit[3]),
    .ev_loop_valid(slice_loop_valid[3]),
    .ev_loop_data(far_loop_data),
    .ev_loop_credit(slice_loop_credit[3]),
    .app_valid(slice_app_valid[3]),
    .app_data(far_app_data),
    .app_credit(slice_app_credit[3]),
    .res_valid(slice_res_valid[3]),
    .res_data(slice_res_data[3]),
    .res_credit(slice_res_credit[3]),
    .cmd_valid(slice_cmd_valid[3]),
    .cmd_data(slice_cmd_data[3]),
    .cmd_credit(slice_cmd_credit[3]),
    .ring_i_valid(ring_valid[3]),
    .ring_i_data(ring_data[3]),
    .ring_i_ready(ring_ready[3]),
    .ring_o_valid(ring_valid[4]),
    .ring_o_data(ring_data[4]),
    .ring_o_ready(ring_ready[4]),
    .scan_en(scan_en),
    .scan_in(2'b00),
    .scan_out(slice_scan_out[3])
  );

  mle_slice u_slice4 (
    .clk(clk),
    .rst_n(slice_rst_n[4]),
    .ring_clk(ring_clk),
    .ring_rst_n(slice_ring_rst_n[4]),
    .slice_id(3'd4),
    .hdr_valid(slice_hdr_valid[4]),
    .hdr_data(far_hdr_data),
    .hdr_credit(slice_hdr_credit[4]),
    .ev_valid(slice_ev_valid[4]),
    .ev_data(far_ev_data),
    .ev_credit(slice_ev_credit[4]),
    .ev_loop_valid(slice_loop_valid[4]),
    .ev_loop_data(far_loop_data),
    .ev_loop_credit(slice_loop_credit[4]),
    .app_valid(slice_app_valid[4]),
    .app_data(far_app_data),
    .app_credit(slice_app_credit[4]),
    .res_valid(slice_res_valid[4]),
    .res_data(slice_res_data[4]),
    .res_credit(slice_res_credit[4]),
    .cmd_valid(slice_cmd_valid[4]),
    .cmd_data(slice_cmd_data[4]),
    .cmd_credit(slice_cmd_credit[4]),
    .ring_i_valid(ring_valid[4]),
    .ring_i_data(ring_data[4]),
    .ring_i_ready(ring_ready[4]),
    .ring_o_valid(ring_valid[5]),
    .ring_o_data(ring_data[5]),
    .ring_o_ready(ring_ready[5]),
    .scan_en(scan_en),
    .scan_in(2'b00),
    .scan_out(slice_scan_out[4])
  );

  mle_slice u_slice5 (
    .clk(clk),
    .rst_n(slice_rst_n[5]),
    .ring_clk(ring_clk),
    .ring_rst_n(slice_ring_rst_n[5]),
    .slice_id(3'd5),
    .hdr_valid(slice_hdr_valid[5]),
    .hdr_data(far_hdr_data),
    .hdr_credit(slice_hdr_credit[5]),
    .ev_valid(slice_ev_valid[5]),
    .ev_data(far_ev_data),
    .ev_credit(slice_ev_credit[5]),
    .ev_loop_valid(slice_loop_valid[5]),
    .ev_loop_data(far_loop_data),
    .ev_loop_credit(slice_loop_credit[5]),
    .app_valid(slice_app_valid[5]),
    .app_data(far_app_data),
    .app_credit(slice_app_credit[5]),
    .res_valid(slice_res_valid[5]),
    .res_data(slice_res_data[5]),
    .res_credit(slice_res_credit[5]),
    .cmd_valid(slice_cmd_valid[5]),
    .cmd_data(slice_cmd_data[5]),
    .cmd_credit(slice_cmd_credit[5]),
    .ring_i_valid(ring_valid[5]),
    .ring_i_data(ring_data[5]),
    .ring_i_ready(ring_ready[5]),
    .ring_o_valid(ring_valid[6]),
    .ring_o_data(ring_data[6]),
    .ring_o_ready(ring_ready[6]),
    .scan_en(scan_en),
    .scan_in(2'b00),
    .scan_out(slice_scan_out[5])
  );

  mle_slice u_slice6 (
    .clk(clk),
    .rst_n(slice_rst_n[6]),
    .ring_clk(ring_clk),
    .ring_rst_n(slice_ring_rst_n[6]),
    .slice_id(3'd6),
    .hdr_valid(slice_hdr_valid[6]),
    .hdr_data(west_hdr_data),
    .hdr_credit(slice_hdr_credit[6]),
    .ev_valid(slice_ev_valid[6]),
    .ev_data(west_ev_data),
    .ev_credit(slice_ev_credit[6]),
    .ev_loop_valid(slice_loop_valid[6]),
    .ev_loop_data(west_loop_data),
    .ev_loop_credit(slice_loop_credit[6]),
    .app_valid(slice_app_valid[6]),
    .app_data(west_app_data),
    .app_credit(slice_app_credit[6]),
    .res_valid(slice_res_valid[6]),
    .res_data(slice_res_data[6]),
    .res_credit(slice_res_credit[6]),
    .cmd_valid(slice_cmd_valid[6]),
    .cmd_data(slice_cmd_data[6]),
    .cmd_credit(slice_cmd_credit[6]),
    .ring_i_valid(ring_valid[6]),
    .ring_i_data(ring_data[6]),
    .ring_i_ready(ring_ready[6]),
    .ring_o_valid(ring_valid[7]),
    .ring_o_data(ring_data[7]),
    .ring_o_ready(ring_ready[7]),
    .scan_en(scan_en),
    .scan_in(2'b00),
    .scan_out(slice_scan_out[6])
  );

  mle_slice u_slice7 (
    .clk(clk),
    .rst_n(slice_rst_n[7]),
    .ring_clk(ring_clk),
    .ring_rst_n(slice_ring_rst_n[7]),
    .slice_id(3'd7),
    .hdr_valid(slice_hdr_valid[7]),
    .hdr_data(west_hdr_data),
    .hdr_credit(slice_hdr_credit[7]),
    .ev_valid(slice_ev_valid[7]),
    .ev_data(west_ev_data),
    .ev_credit(slice_ev_credit[7]),
    .ev_loop_valid(slice_loop_valid[7]),
    .ev_loop_data(west_loop_data),
    .ev_loop_credit(slice_loop_credit[7]),
    .app_valid(slice_app_valid[7]),
    .app_data(west_app_data),
    .app_credit(slice_app_credit[7]),
    .res_valid(slice_res_valid[7]),
    .res_data(slice_res_data[7]),
    .res_credit(slice_res_credit[7]),
    .cmd_valid(slice_cmd_valid[7]),
    .cmd_data(slice_cmd_data[7]),
    .cmd_credit(slice_cmd_credit[7]),
    .ring_i_valid(ring_valid[7]),
    .ring_i_data(ring_data[7]),
    .ring_i_ready(ring_ready[7]),
    .ring_o_valid(ring_valid[8]),
    .ring_o_data(ring_data[8]),
    .ring_o_ready(ring_ready[8]),
    .scan_en(scan_en),
    .scan_in(2'b00),
    .scan_out(slice_scan_out[7])
  );

endmodule
