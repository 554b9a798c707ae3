module level_load_proof (
  input logic        clk,
  input logic        reset,
  input logic        scan_en,
  input logic        frame_slot,
  input logic        in_valid,
  input logic        in_swap,
  input logic [15:0] in_i [4],
  input logic [15:0] in_q [4],
  input logic [31:0] pending_fcw [4],
  input logic [31:0] pending_slot [16],
  input logic [31:0] pending_term_sel,
  input logic        table_request,
  input logic        table_write,
  input logic [1:0]  table_nco,
  input logic [7:0]  table_entry,
  input logic [31:0] table_write_data
);

  // DESIGNS
  pimb_datapath u_original (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .frame_slot       (frame_slot),
    .in_valid         (in_valid),
    .in_swap          (in_swap),
    .in_i             (in_i),
    .in_q             (in_q),
    .pending_fcw      (pending_fcw),
    .pending_slot     (pending_slot),
    .pending_term_sel (pending_term_sel),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_nco        (table_nco),
    .table_entry      (table_entry),
    .table_write_data (table_write_data),
    .table_done       (),
    .table_read_data  (),
    .term_i           (),
    .term_q           ()
  );

  pimb_datapath_mutant u_mutant (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .frame_slot       (frame_slot),
    .in_valid         (in_valid),
    .in_swap          (in_swap),
    .in_i             (in_i),
    .in_q             (in_q),
    .pending_fcw      (pending_fcw),
    .pending_slot     (pending_slot),
    .pending_term_sel (pending_term_sel),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_nco        (table_nco),
    .table_entry      (table_entry),
    .table_write_data (table_write_data),
    .table_done       (),
    .table_read_data  (),
    .term_i           (),
    .term_q           ()
  );

  // RESET AT START
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (reset);
    end
  end

  // SAME LOAD
  // The mutation changes only this net, so the two designs stay alike while it agrees.
  always_comb begin
    if (started) begin
      assert (u_original.level_load[2] == u_mutant.level_load[2]);
    end
  end

endmodule
