// Ready and live vectors

module ccs_ready_tracker
  import ccs_pkg::*;
#(
  parameter int CHUNK_SLOTS = 1024
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [7:0]             event_valid,
  input  logic [6:0]             event_row [8],
  input  logic [7:0]             event_set_live,
  input  logic [7:0]             event_set_ready,
  input  logic [7:0]             event_clear_live,

  input  logic                   return_valid,
  input  logic [6:0]             return_id,
  input  logic [2:0]             return_index,

  input  logic [STEPS-1:0]       oldest_mask,
  input  logic                   pick_enable,
  output logic                   pick_valid,
  output logic [6:0]             pick_id,
  output logic [2:0]             pick_index,

  output logic [STEPS-1:0]       step_live
);

  localparam int ROWS = CHUNK_SLOTS / 8;
  localparam int MAX_CHUNKS = CHUNK_SLOTS / STEPS;

  logic [CHUNK_SLOTS-1:0] ready_q;
  logic [CHUNK_SLOTS-1:0] live_q;
  logic [ROWS-1:0]        row_hit [8];
  logic [CHUNK_SLOTS-1:0] set_ready;
  logic [CHUNK_SLOTS-1:0] set_live;
  logic [CHUNK_SLOTS-1:0] clear_live;
  logic [CHUNK_SLOTS-1:0] return_hit;
  logic [CHUNK_SLOTS-1:0] picked;

  // Decode each bank's row
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int r = 0; r < ROWS; r++) begin
        row_hit[b][r] = event_valid[b] && event_row[b] == 7'(r);
      end
    end
  end

  // Map bank rows onto slots
  always_comb begin
    for (int s = 0; s < CHUNK_SLOTS; s++) begin
      set_ready[s] = row_hit[(s + s / 8) % 8][s / 8] & event_set_ready[(s + s / 8) % 8];
      set_live[s] = row_hit[(s + s / 8) % 8][s / 8] & event_set_live[(s + s / 8) % 8];
      clear_live[s] = row_hit[(s + s / 8) % 8][s / 8] & event_clear_live[(s + s / 8) % 8];
    end
  end

  // Decode a returned chunk
  always_comb begin
    for (int s = 0; s < CHUNK_SLOTS; s++) begin
      return_hit[s] = return_valid && return_id == 7'(s / MAX_CHUNKS) && return_index == 3'(s % MAX_CHUNKS);
    end
  end

  // Group ready bits by step
  logic [STEPS-1:0]      group_any;
  logic [MAX_CHUNKS-1:0] group_first [STEPS];
  logic [STEPS-1:0]      after_oldest;

  for (genvar g = 0; g < STEPS; g++) begin : g_group
    logic unused_any;

    ccs_first_one #(.WIDTH(MAX_CHUNKS)) u_first (
      .bits(ready_q[g * MAX_CHUNKS +: MAX_CHUNKS]),
      .first(group_first[g]),
      .any(unused_any)
    );

    assign group_any[g] = |ready_q[g * MAX_CHUNKS +: MAX_CHUNKS];
  end

  assign after_oldest = oldest_mask;

  // Pick at or after the oldest step, else wrap to the lowest
  logic [STEPS-1:0] masked_pick;
  logic [STEPS-1:0] wrapped_pick;
  logic             masked_any;
  logic [STEPS-1:0] group_pick;

  ccs_first_one #(.WIDTH(STEPS)) u_masked_pick (
    .bits(group_any & after_oldest),
    .first(masked_pick),
    .any(masked_any)
  );

  ccs_first_one #(.WIDTH(STEPS)) u_wrapped_pick (
    .bits(group_any),
    .first(wrapped_pick),
    .any(pick_valid)
  );

  assign group_pick = masked_any ? masked_pick : wrapped_pick;

  // Expand the pick to one slot
  always_comb begin
    for (int g = 0; g < STEPS; g++) begin
      picked[g * MAX_CHUNKS +: MAX_CHUNKS] = group_first[g] & {MAX_CHUNKS{group_pick[g] & pick_enable}};
    end
  end

  // Encode each step's first chunk ahead of the pick
  logic [2:0] group_index [STEPS];

  always_comb begin
    for (int g = 0; g < STEPS; g++) begin
      group_index[g] = '0;
      for (int k = 0; k < MAX_CHUNKS; k++) begin
        if (group_first[g][k]) begin
          group_index[g] = group_index[g] | 3'(k);
        end
      end
    end
  end

  // Encode both candidates and choose late, so that the choice drives only ten bits.
  logic [6:0] masked_id;
  logic [2:0] masked_index;
  logic [6:0] wrapped_id;
  logic [2:0] wrapped_index;

  always_comb begin
    masked_id = '0;
    masked_index = '0;
    wrapped_id = '0;
    wrapped_index = '0;
    for (int g = 0; g < STEPS; g++) begin
      if (masked_pick[g]) begin
        masked_id = masked_id | 7'(g);
        masked_index = masked_index | group_index[g];
      end
      if (wrapped_pick[g]) begin
        wrapped_id = wrapped_id | 7'(g);
        wrapped_index = wrapped_index | group_index[g];
      end
    end
  end

  assign pick_id = masked_any ? masked_id : wrapped_id;
  assign pick_index = masked_any ? masked_index : wrapped_index;

  // Update both vectors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= '0;
      live_q <= '0;
    end else begin
      ready_q <= (ready_q & ~picked) | set_ready | return_hit;
      live_q <= (live_q & ~clear_live) | set_live;
    end
  end

  // Summarize live chunks per step
  always_comb begin
    for (int g = 0; g < STEPS; g++) begin
      step_live[g] = |live_q[g * MAX_CHUNKS +: MAX_CHUNKS];
    end
  end

  // Check that no ready bit is set twice
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((ready_q & (set_ready | return_hit)) == '0)
        else $error("ready bit set while already ready");
    end
  end

endmodule
