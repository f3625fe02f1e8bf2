// Drain, clock gate, SRAM read and SRAM port clock checks on one histogram bank
module rfe_bank_checks
  import rfe_pkg::*;
#(
  parameter int QUEUE_ENTRIES = 8,
  parameter int GATE_STOP_CYCLES = 1,
  localparam int COUNT_BITS = $clog2(QUEUE_ENTRIES + 1),
  localparam int POINTER_BITS = $clog2(QUEUE_ENTRIES),
  localparam int ENTRY_BITS = 1 + 7 + 2 + WEIGHT_BITS,
  localparam int USED_SLOT_BITS = $clog2(NUM_BANKS) + 1
)(
  input logic                    clk,
  input logic                    rst_n,
  input logic                    scan_en,
  input logic                    gated_clk,

  // conflict queue
  input logic                    op_valid,
  input logic                    queue_push,
  input logic [COUNT_BITS-1:0]   queue_count,
  input logic [POINTER_BITS-1:0] queue_read_pointer,
  input logic [ENTRY_BITS-1:0]   queue_entries [QUEUE_ENTRIES],

  // pipeline
  input logic                    r_valid,
  input logic                    r_read,
  input logic                    r_marker,
  input logic                    r_clear,
  input logic [6:0]              r_row,
  input logic                    d_valid,
  input logic                    d_write,
  input logic                    d_clear,
  input logic [6:0]              d_row,
  input logic                    w_write,
  input logic                    w_marker,
  input logic [6:0]              w_row,
  input logic                    readout_valid,

  // SRAM pins
  input logic                    ram_read_clk,
  input logic                    ram_read_enable,
  input logic                    ram_write_clk,
  input logic                    ram_write_enable,

  // the slice's drain report
  input logic                    drain_valid,
  input logic [SLOT_BITS-1:0]    drain_slot
);

  int slice_index = -1;
  int bank_index = -1;
  longint cycle = 0;
  bit armed = 1'b0;
  bit w_clear = 1'b0;
  int idle_cycles = 0;

  // taken mid-cycle
  logic held_read_enable;
  logic held_increment_at_r;
  logic held_readout_at_r;

  // SRAM port enables, taken mid-cycle
  typedef struct packed {
    logic judged;
    logic read_enable;
    logic write_enable;
  } port_sample_t;

  port_sample_t port_sample = '0;
  port_sample_t port_sample_before = '0;
  realtime port_sample_time = -1.0;

  // slice and bank from the instance path
  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 7 < path.len(); i++) begin
      if (path.substr(i, i + 6) == "u_slice") begin
        slice_index = path.substr(i + 7, path.len() - 1).atoi();
      end
      if (path.substr(i, i + 6) == "g_bank[") begin
        bank_index = path.substr(i + 7, path.len() - 1).atoi();
      end
    end
    if (slice_index < 0 || bank_index < 0) begin
      $fatal(1, "bank check: no slice and bank in the instance path %s", path);
    end
  end

  function automatic logic [USED_SLOT_BITS-1:0] slot_of(input logic [6:0] row);
    return row[6 -: USED_SLOT_BITS];
  endfunction

  function automatic bit holds_increment(input logic [SLOT_BITS-1:0] slot);
    logic [ENTRY_BITS-1:0] entry;
    for (int k = 0; k < QUEUE_ENTRIES; k++) begin
      entry = queue_entries[queue_read_pointer + POINTER_BITS'(k)];
      if (k < int'(queue_count) && !entry[ENTRY_BITS-1] && slot_of(entry[ENTRY_BITS-2 -: 7]) == slot) begin
        return 1'b1;
      end
    end
    return (r_valid && !r_marker && !r_clear && slot_of(r_row) == slot)
        || (d_write && !d_clear && slot_of(d_row) == slot)
        || (w_write && !w_clear && slot_of(w_row) == slot);
  endfunction

  // W keeps no clear bit of its own
  always @(posedge gated_clk) begin
    w_clear <= d_clear;
  end

  always @(posedge clk) begin
    cycle++;
  end

  // Nothing is judged before the bank's first reset, because the runs may
  // start from any register state.
  always @(negedge clk) begin
    if (!rst_n) begin
      armed = 1'b1;
    end

    // idle bank
    if (rst_n && !scan_en && queue_count == '0 && !op_valid && !queue_push
        && !r_valid && !d_valid && !w_write && !w_marker && !readout_valid) begin
      idle_cycles++;
    end else begin
      idle_cycles = 0;
    end

    held_read_enable = rst_n && ram_read_enable;
    held_increment_at_r = r_valid && !r_marker && !r_clear;
    held_readout_at_r = r_valid && r_read && r_clear;

    port_sample_before = port_sample;
    port_sample = '{judged: armed && rst_n && !scan_en,
                    read_enable: ram_read_enable,
                    write_enable: ram_write_enable};
    port_sample_time = $realtime;

    // drain
    if (armed && rst_n && drain_valid && holds_increment(drain_slot)) begin
      $error("bank check slice %0d bank %0d cycle %0d: slot %0d reported drained with an increment of it still in the bank",
             slice_index, bank_index, cycle, drain_slot);
    end
  end

  // gate stop and SRAM read
  always @(posedge gated_clk) begin
    if (armed && idle_cycles >= GATE_STOP_CYCLES) begin
      $error("bank check slice %0d bank %0d cycle %0d: gated clock rose after %0d idle cycles",
             slice_index, bank_index, cycle, idle_cycles);
    end
    if (armed && held_read_enable && !held_increment_at_r && !held_readout_at_r) begin
      $error("bank check slice %0d bank %0d cycle %0d: SRAM read with no increment or readout read at R",
             slice_index, bank_index, cycle);
    end
  end

  // The enables taken at the falling edge of clk are the ones that the SRAM
  // takes at the next rising edge of a port clock, because they change only
  // at rising edges. A port clock edge at the time of a falling edge of clk
  // ends the pulse that began at the rising edge before it, so it is judged
  // on the sample taken before that falling edge, whichever block runs first.
  function automatic port_sample_t sample_at_edge();
    return $realtime == port_sample_time ? port_sample_before : port_sample;
  endfunction

  // SRAM port clocks
  always @(ram_read_clk) begin
    port_sample_t sample;
    sample = sample_at_edge();
    if (sample.judged && !sample.read_enable) begin
      $error("bank check slice %0d bank %0d cycle %0d: SRAM read clock %s with the read port idle",
             slice_index, bank_index, cycle, ram_read_clk ? "rose" : "fell");
    end
  end

  always @(ram_write_clk) begin
    port_sample_t sample;
    sample = sample_at_edge();
    if (sample.judged && !sample.write_enable) begin
      $error("bank check slice %0d bank %0d cycle %0d: SRAM write clock %s with the write port idle",
             slice_index, bank_index, cycle, ram_write_clk ? "rose" : "fell");
    end
  end

endmodule
