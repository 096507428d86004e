// Rail loads and selection

module ccs_rail_select
  import ccs_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,

  input  logic [7:0]     cfg_rail_enable,

  input  logic           choose_valid,
  input  logic [7:0]     choose_size,
  input  logic           choose_reissue,
  input  logic [2:0]     choose_old_rail,
  output logic [7:0]     chosen,

  input  logic           reissue_valid,
  input  logic [7:0]     reissue_size,
  input  logic [2:0]     reissue_rail,
  input  logic           reissue_busy,
  input  logic           reissue_pop,
  output logic           reissue_take,
  output logic           any_room,

  input  logic [7:0]     release_valid,
  input  logic [2:0]     release_rail [8],
  input  logic [7:0]     release_size [8],

  input  logic [7:0]     issue_fire,
  input  logic [7:0]     skid_dropped,

  output logic [7:0]     rail_load [8]
);

  logic [7:0] load_q [8];
  logic [1:0] occupancy_q [8];
  logic [7:0] room;
  logic [7:0] beats [8];

  // Rails with space in their issue registers
  always_comb begin
    for (int r = 0; r < 8; r++) begin
      room[r] = cfg_rail_enable[r] && occupancy_q[r] != 2'd2;
    end
  end

  assign any_room = |room;

  // Order the loads ahead of the size
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        if (i < j) begin
          beats[i][j] = load_q[i] <= load_q[j];
        end else begin
          beats[i][j] = load_q[i] < load_q[j];
        end
      end
    end
  end

  // Exclude the timed-out rail unless it is the only one enabled
  logic [7:0] old_onehot;
  logic [7:0] excluded;

  always_comb begin
    old_onehot = 8'd1 << choose_old_rail;
    excluded = (choose_reissue && cfg_rail_enable != old_onehot) ? old_onehot : 8'd0;
  end

  // Choose the least-loaded eligible rail
  logic [7:0] eligible;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      eligible[r] = choose_valid & room[r] & ~excluded[r] & (choose_size <= ~load_q[r]);
    end
    for (int i = 0; i < 8; i++) begin
      chosen[i] = eligible[i];
      for (int j = 0; j < 8; j++) begin
        if (i != j) begin
          chosen[i] = chosen[i] & (~eligible[j] | beats[i][j]);
        end
      end
    end
  end

  // Decide whether a reissue goes ahead of new picks
  logic [7:0] reissue_onehot;
  logic [7:0] reissue_excluded;
  logic [7:0] reissue_eligible;

  always_comb begin
    reissue_onehot = 8'd1 << reissue_rail;
    reissue_excluded = (cfg_rail_enable != reissue_onehot) ? reissue_onehot : 8'd0;
    for (int r = 0; r < 8; r++) begin
      reissue_eligible[r] = room[r] & ~reissue_excluded[r] & (reissue_size <= ~load_q[r]);
    end
  end

  // Decide a cycle ahead, so that the pick enable comes from registers. A reissue whose rail has
  // filled up meanwhile is returned by the rail choice and tried again.
  logic reissue_ahead_q;
  logic popped_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reissue_ahead_q <= 1'b0;
      popped_q <= 1'b0;
    end else begin
      reissue_ahead_q <= reissue_valid & (reissue_eligible != '0);
      popped_q <= reissue_pop;
    end
  end

  assign reissue_take = reissue_valid & reissue_ahead_q & ~popped_q & ~reissue_busy;

  // Register released loads
  logic [7:0] release_low_q [8];
  logic [7:0] release_high_q [8];
  logic [7:0] release_sum_q [8];
  logic [7:0] release_valid_q;
  logic [2:0] release_rail_q [8];
  logic [7:0] release_size_q [8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid_q <= '0;
      for (int b = 0; b < 8; b++) begin
        release_rail_q[b] <= '0;
        release_size_q[b] <= '0;
      end
    end else begin
      release_valid_q <= release_valid;
      for (int b = 0; b < 8; b++) begin
        release_rail_q[b] <= release_rail[b];
        release_size_q[b] <= release_size[b];
      end
    end
  end

  // Sum the releases of each rail
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int r = 0; r < 8; r++) begin
        release_low_q[r] <= '0;
        release_high_q[r] <= '0;
        release_sum_q[r] <= '0;
      end
    end else begin
      for (int r = 0; r < 8; r++) begin
        logic [7:0] low_sum;
        logic [7:0] high_sum;
        low_sum = '0;
        high_sum = '0;
        for (int b = 0; b < 4; b++) begin
          if (release_valid_q[b] && release_rail_q[b] == 3'(r)) begin
            low_sum = low_sum + release_size_q[b];
          end
          if (release_valid_q[b + 4] && release_rail_q[b + 4] == 3'(r)) begin
            high_sum = high_sum + release_size_q[b + 4];
          end
        end
        release_low_q[r] <= low_sum;
        release_high_q[r] <= high_sum;
        release_sum_q[r] <= release_low_q[r] + release_high_q[r];
      end
    end
  end

  // Charge the chosen rail and apply releases
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int r = 0; r < 8; r++) begin
        load_q[r] <= '0;
      end
    end else begin
      for (int r = 0; r < 8; r++) begin
        logic [7:0] drained;
        drained = load_q[r] - release_sum_q[r];
        load_q[r] <= chosen[r] ? drained + choose_size : drained;
      end
    end
  end

  // Count chunks held for each rail
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int r = 0; r < 8; r++) begin
        occupancy_q[r] <= '0;
      end
    end else begin
      for (int r = 0; r < 8; r++) begin
        occupancy_q[r] <= occupancy_q[r] + {1'b0, chosen[r]} - {1'b0, issue_fire[r]} - {1'b0, skid_dropped[r]};
      end
    end
  end

  // Report the loads
  always_comb begin
    for (int r = 0; r < 8; r++) begin
      rail_load[r] = load_q[r];
    end
  end

  // Check the load accounting
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int r = 0; r < 8; r++) begin
        assert (occupancy_q[r] != 2'd3)
          else $error("rail %0d holds more than two chunks", r);
      end
      assert ((chosen & (chosen - 8'd1)) == '0)
        else $error("more than one rail chosen");
    end
  end

endmodule
