// Input skid, slice steering and credit counters of one eastbound lane.
module hub_in #(
  parameter int WIDTH = 192,
  parameter bit SKID = 1'b1            // external link; the loopback lane has none
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic core_ok,

  input  logic in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic in_ready,

  output logic [5:0] south_valid,      // steer register, to the spine stations
  output logic [WIDTH-1:0] south_data,
  input  logic [5:0] south_credit,     // registered in the stations
  output logic [1:0] west_valid,       // station register of slices 6 and 7
  output logic [WIDTH-1:0] west_data,
  input  logic [1:0] west_credit,      // from the ports of slices 6 and 7

  output logic credits_in,             // every slice has returned this lane's first credits
  input  logic credits_ready           // every lane has them
);

  localparam int SLICES = 8;
  localparam logic [2:0] FIFO_DEPTH = 3'd4;

  // HEAD OF THE LANE
  logic head_valid;
  logic [WIDTH-1:0] head_data;
  logic [2:0] target;
  logic send;

  // CREDIT COUNTERS
  logic [1:0] west_credit_q;
  logic [SLICES-1:0] credit_pulse;
  logic [SLICES-1:0][2:0] credit_count;
  logic [SLICES-1:0] credit_held;
  logic [SLICES-1:0] credit_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_credit_q <= '0;
    end else begin
      west_credit_q <= west_credit;
    end
  end

  assign credit_pulse = {west_credit_q, south_credit};
  assign target = head_data[2:0];
  assign send = head_valid && credit_held[target] && core_ok;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      credit_held[slice] = (credit_count[slice] != 3'd0);
      credit_full[slice] = (credit_count[slice] == FIFO_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (!rst_n) begin
        credit_count[slice] <= '0;
      end else begin
        credit_count[slice] <= credit_count[slice] + 3'(credit_pulse[slice]) - 3'(send && (target == 3'(slice)));
      end
    end
  end

  // Every slice returns a full FIFO's worth of credits after its reset, and
  // the links open only once all of them are in.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_in <= 1'b0;
    end else if (&credit_full) begin
      credits_in <= 1'b1;
    end
  end

  // STEER REGISTER
  logic [SLICES-1:0] steer_valid;
  logic [WIDTH-1:0] steer_data;
  logic steer_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steer_valid <= '0;
    end else begin
      steer_valid <= {SLICES{send}} & (SLICES'(1) << target);
    end
  end

  // The steer data changes only with a new item, so the spine and the
  // station registers behind it stay quiet while the link is idle.
  mle_icg u_steer_icg (
    .clk(clk),
    .enable(send),
    .test_enable(scan_en),
    .gated_clk(steer_clk)
  );

  always_ff @(posedge steer_clk) begin
    steer_data <= head_data;
  end

  assign south_valid = steer_valid[5:0];
  assign south_data = steer_data;

  // WEST LEG STATION REGISTER
  logic west_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_valid <= '0;
    end else begin
      west_valid <= steer_valid[7:6];
    end
  end

  mle_icg u_west_icg (
    .clk(clk),
    .enable(|steer_valid[7:6]),
    .test_enable(scan_en),
    .gated_clk(west_clk)
  );

  always_ff @(posedge west_clk) begin
    west_data <= steer_data;
  end

  // INPUT SKID
  if (SKID) begin : g_skid
    logic ready_q;
    logic accept;
    logic spare_valid;
    logic [WIDTH-1:0] spare_data;
    logic head_load;
    logic next_spare_valid;
    logic head_clk;
    logic spare_clk;

    // The head loads whenever it is free and the spare samples the link while
    // it is empty, so neither clock enable depends on in_valid.
    assign in_ready = ready_q && core_ok;
    assign accept = in_valid && in_ready;
    assign head_load = !head_valid || send;
    assign next_spare_valid = (spare_valid || accept) && !head_load;

    mle_icg u_head_icg (
      .clk(clk),
      .enable(head_load),
      .test_enable(scan_en),
      .gated_clk(head_clk)
    );

    mle_icg u_spare_icg (
      .clk(clk),
      .enable(!spare_valid),
      .test_enable(scan_en),
      .gated_clk(spare_clk)
    );

    always_ff @(posedge head_clk) begin
      head_data <= spare_valid ? spare_data : in_data;
    end

    always_ff @(posedge spare_clk) begin
      spare_data <= in_data;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid <= 1'b0;
        spare_valid <= 1'b0;
        ready_q <= 1'b0;
      end else begin
        if (head_load) begin
          head_valid <= spare_valid || accept;
        end
        spare_valid <= next_spare_valid;
        ready_q <= credits_ready && !next_spare_valid;
      end
    end
  end else begin : g_direct
    // The issue queue sits beside the hub and offers its head directly.
    assign head_valid = in_valid;
    assign head_data = in_data;
    assign in_ready = credit_held[target] && credits_ready && core_ok;
  end

endmodule
