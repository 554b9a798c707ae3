module error_hold_proof
  import pimb_pkg::*;
(
  input logic        clk,
  input logic        reset_n,
  input logic        scan_en,
  input logic        psel,
  input logic        penable,
  input logic        pwrite,
  input logic [15:0] paddr,
  input logic [31:0] pwdata,
  input logic        core_flag_set,
  input logic        arm_done,
  input logic        access_ack,
  input logic [31:0] access_read_data
);

  // DESIGNS
  logic [31:0]          prdata [2];
  logic                 pready [2];
  logic                 pslverr [2];
  logic [31:0]          shadow_fcw [2][NUM_CARRIERS];
  logic [SLOT_BITS-1:0] shadow_slot [2][NUM_SLOTS];
  logic [31:0]          shadow_term_sel [2];
  logic [9:0]           shadow_delay [2];
  logic [31:0]          shadow_swap_at [2];
  logic                 arm_request [2];
  logic                 cancel_request [2];
  logic                 access_request [2];
  logic [1:0]           access_kind [2];
  logic                 access_write [2];
  logic [9:0]           access_index [2];
  logic [31:0]          access_write_data [2];

  pimb_apb u_original (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .psel              (psel),
    .penable           (penable),
    .pwrite            (pwrite),
    .paddr             (paddr),
    .pwdata            (pwdata),
    .prdata            (prdata[0]),
    .pready            (pready[0]),
    .pslverr           (pslverr[0]),
    .core_flag_set     (core_flag_set),
    .shadow_fcw        (shadow_fcw[0]),
    .shadow_slot       (shadow_slot[0]),
    .shadow_term_sel   (shadow_term_sel[0]),
    .shadow_delay      (shadow_delay[0]),
    .shadow_swap_at    (shadow_swap_at[0]),
    .arm_request       (arm_request[0]),
    .cancel_request    (cancel_request[0]),
    .arm_done          (arm_done),
    .access_request    (access_request[0]),
    .access_kind       (access_kind[0]),
    .access_write      (access_write[0]),
    .access_index      (access_index[0]),
    .access_write_data (access_write_data[0]),
    .access_ack        (access_ack),
    .access_read_data  (access_read_data)
  );

  pimb_apb_mutant u_mutant (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .psel              (psel),
    .penable           (penable),
    .pwrite            (pwrite),
    .paddr             (paddr),
    .pwdata            (pwdata),
    .prdata            (prdata[1]),
    .pready            (pready[1]),
    .pslverr           (pslverr[1]),
    .core_flag_set     (core_flag_set),
    .shadow_fcw        (shadow_fcw[1]),
    .shadow_slot       (shadow_slot[1]),
    .shadow_term_sel   (shadow_term_sel[1]),
    .shadow_delay      (shadow_delay[1]),
    .shadow_swap_at    (shadow_swap_at[1]),
    .arm_request       (arm_request[1]),
    .cancel_request    (cancel_request[1]),
    .arm_done          (arm_done),
    .access_request    (access_request[1]),
    .access_kind       (access_kind[1]),
    .access_write      (access_write[1]),
    .access_index      (access_index[1]),
    .access_write_data (access_write_data[1]),
    .access_ack        (access_ack),
    .access_read_data  (access_read_data)
  );

  // MASTER HISTORY
  // A transfer may be dropped unanswered only when the slave was in reset at some edge since its
  // setup phase, which is where the interface note lets the master time it out.
  logic        last_setup;
  logic        last_waiting;
  logic        last_tainted;
  logic        last_write;
  logic [15:0] last_address;
  logic [31:0] last_data;
  logic        tainted;

  assign tainted = u_original.reset || (penable && last_tainted);

  always_ff @(posedge clk) begin
    last_setup   <= psel && !penable;
    last_waiting <= psel && penable && !pready[0];
    last_tainted <= tainted;
    last_write   <= pwrite;
    last_address <= paddr;
    last_data    <= pwdata;
  end

  // LEGAL MASTER
  // Both designs power up with every register at 0, so the history starts idle.
`ifndef ANY_MASTER
  always_comb begin
    if (penable) begin
      assume (psel);
      assume (last_setup || last_waiting);
    end
    if (last_setup || (last_waiting && !last_tainted)) begin
      assume (psel && penable);
      assume (pwrite == last_write && paddr == last_address && pwdata == last_data);
    end
  end
`endif

  // SAME OUTPUTS
  always_comb begin
    assert (prdata[0] == prdata[1]);
    assert (pready[0] == pready[1]);
    assert (pslverr[0] == pslverr[1]);
    assert (shadow_fcw[0] == shadow_fcw[1]);
    assert (shadow_slot[0] == shadow_slot[1]);
    assert (shadow_term_sel[0] == shadow_term_sel[1]);
    assert (shadow_delay[0] == shadow_delay[1]);
    assert (shadow_swap_at[0] == shadow_swap_at[1]);
    assert (arm_request[0] == arm_request[1]);
    assert (cancel_request[0] == cancel_request[1]);
    assert (access_request[0] == access_request[1]);
    assert (access_kind[0] == access_kind[1]);
    assert (access_write[0] == access_write[1]);
    assert (access_index[0] == access_index[1]);
    assert (access_write_data[0] == access_write_data[1]);
  end

  // REACHED UNDER THE RULES
  // The rules above must still let transfers end normally, with PSLVERR and after a wait.
  always_comb begin
    cover (u_original.write_enable);
    cover (u_original.complete && pslverr[0]);
    cover (u_original.complete && last_waiting);
  end

endmodule
