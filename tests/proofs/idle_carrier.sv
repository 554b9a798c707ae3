`ifndef IDLE_LSB
`define IDLE_LSB 1
`endif

module idle_carrier_proof (
  input logic               clk,
  input logic               reset,
  input logic               scan_en,
  input logic [15:0]        car_i [4],
  input logic [15:0]        car_q [4],
  input logic [3:0]         car_valid,
  input logic               carrier_load,
  input logic signed [15:0] carrier_i,
  input logic signed [15:0] carrier_q,
  input logic               mix_load,
  input logic signed [15:0] phasor_i,
  input logic signed [15:0] phasor_q,
  input logic               source_load
);

  localparam int          IDLE_LEVEL = `IDLE_LSB;
  localparam logic [15:0] IDLE_VALUE = 16'(IDLE_LEVEL);

  function automatic logic idle_sample(logic [15:0] value_i, logic [15:0] value_q);
    return (value_i == '0 || value_i == IDLE_VALUE) && value_q == '0;
  endfunction

  // INPUT REGISTERS
  logic        take [2];
  logic        in_valid [2];
  logic [15:0] in_i [2][4];
  logic [15:0] in_q [2][4];
  logic        frame_slot [2];
  logic        mismatch_event [2];
  logic        rate_event [2];

  pimb_sample_input u_original (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .car_i          (car_i),
    .car_q          (car_q),
    .car_valid      (car_valid),
    .take           (take[0]),
    .in_valid       (in_valid[0]),
    .in_i           (in_i[0]),
    .in_q           (in_q[0]),
    .frame_slot     (frame_slot[0]),
    .mismatch_event (mismatch_event[0]),
    .rate_event     (rate_event[0])
  );

  pimb_sample_input_mutant u_mutant (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .car_i          (car_i),
    .car_q          (car_q),
    .car_valid      (car_valid),
    .take           (take[1]),
    .in_valid       (in_valid[1]),
    .in_i           (in_i[1]),
    .in_q           (in_q[1]),
    .frame_slot     (frame_slot[1]),
    .mismatch_event (mismatch_event[1]),
    .rate_event     (rate_event[1])
  );

  // Both registers power up at 0. Carrier 1 may differ only in a sample that the original
  // holds as zero and the mutant as an idle sample.
  always_comb begin
    assert (take[0] == take[1]);
    assert (in_valid[0] == in_valid[1]);
    assert (in_i[0][0] == in_i[1][0]);
    assert (in_i[0][2] == in_i[1][2]);
    assert (in_i[0][3] == in_i[1][3]);
    assert (in_q[0] == in_q[1]);
    assert (frame_slot[0] == frame_slot[1]);
    assert (mismatch_event[0] == mismatch_event[1]);
    assert (rate_event[0] == rate_event[1]);
    assert (in_i[1][1] == in_i[0][1] || (in_i[0][1] == '0 && in_i[1][1] == IDLE_VALUE && in_q[0][1] == '0));
  end

  // MIXER
  // The mixer is the same module in both designs and the only reader of carrier 1, so it is
  // checked once, with free controls and phasor, on every idle sample.
  logic signed [11:0] mixed_i;
  logic signed [11:0] mixed_q;

  pimb_mixer u_mixer (
    .clk             (clk),
    .scan_en         (scan_en),
    .carrier_load    (carrier_load),
    .carrier_i       (carrier_i),
    .carrier_q       (carrier_q),
    .mix_load        (mix_load),
    .phasor_i        (phasor_i),
    .phasor_q        (phasor_q),
    .source_load     (source_load),
    .mixed_i         (mixed_i),
    .mixed_q         (mixed_q),
    .phasor_source_i (),
    .phasor_source_q ()
  );

  // Idle tags follow the sample through the mixer's three registers, on the same enables as
  // their clock gates.
  logic idle_wait;
  logic idle_cross;
  logic idle_mixed;

  always_ff @(posedge clk) begin
    if (carrier_load || scan_en) begin
      idle_wait <= idle_sample(carrier_i, carrier_q);
    end
    if (mix_load || scan_en) begin
      idle_cross <= idle_wait;
    end
    if (source_load || scan_en) begin
      idle_mixed <= idle_cross;
    end
  end

  function automatic logic idle_product(logic signed [30:0] value);
    return value >= -32768 * IDLE_LEVEL && value <= 32767 * IDLE_LEVEL;
  endfunction

  always_comb begin
    if (idle_mixed) begin
      assert (mixed_i == '0 && mixed_q == '0);
    end
    if (idle_wait) begin
      assert (idle_sample(u_mixer.wait_i, u_mixer.wait_q));
    end
    if (idle_cross) begin
      assert (u_mixer.cross_qq == '0 && u_mixer.cross_qi == '0);
      assert (idle_product(u_mixer.cross_ii) && idle_product(u_mixer.cross_iq));
    end
  end

endmodule
