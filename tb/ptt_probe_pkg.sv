// =============================================================================
// ptt_probe_pkg.sv : state shared by the testbench and its design probes
// =============================================================================

`timescale 1ns/1ps

package ptt_probes;

  localparam int SECTORS = 16;

  // Fixed latencies (Interface Datasheet, section 4.6)
  localparam int READ_LIMIT   = 4;
  localparam int RESULT_LIMIT = 5;

  typedef struct packed {
    int unsigned  stamp;
    logic [127:0] data;
  } read_t;

  typedef struct packed {
    int unsigned stamp;
    int unsigned shown;
    logic [3:0]  sector;
    logic        left;
    logic        last;
    logic [6:0]  track;
    int unsigned epoch;
  } beat_t;

  // ---------------------------------------------------------------------------
  // Shared state
  // ---------------------------------------------------------------------------

  bit    sram_seen    [SECTORS];
  bit    compare_seen [SECTORS];
  bit    port_seen    [SECTORS];
  read_t reads        [SECTORS][$];
  beat_t beats        [$];

  int bank_reads [SECTORS];

  // SRAM pins under a core reset (Specification, section 5.1). Low from this
  // edge that samples rst_n low until this edge of the release.
  localparam int QUIET_FROM  = 4;
  localparam int QUIET_UNTIL = 5;

  bit          reset_seen;
  bit          sram_quiet;
  int unsigned quiet_checked;

  // Curvature table image, kept from the AXI ports. An entry holds more
  // than one value while a write to it may or may not have landed.
  localparam int ENTRIES = 64;
  localparam int LANES   = 4;

  logic [19:0] table_image [ENTRIES][$];
  bit          table_settled;
  bit          table_lanes_seen;
  int          table_lane_reads;
  bit          table_lane_entries [LANES][ENTRIES];

  int errors;
  int reads_checked;
  int read_latency_max;
  int beats_checked;
  int beat_latency_max;

  function automatic void fail(int unsigned stamp, string text);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL: cycle %0d: %s", stamp, text);
  endfunction

  // Sector number of a bank or tile instance, from its generate index
  function automatic int sector_of(string path, string scope);
    int value;
    for (int k = 0; k + scope.len() < path.len(); k++) begin
      if (path.substr(k, k + scope.len() - 1) == scope) begin
        value = 0;
        for (int j = k + scope.len(); j < path.len() && path[j] >= "0" && path[j] <= "9"; j++)
          value = 10 * value + int'(path[j] - "0");
        return value < SECTORS ? value : -1;
      end
    end
    return -1;
  endfunction

  function automatic int count(bit seen [SECTORS]);
    int total;
    total = 0;
    for (int s = 0; s < SECTORS; s++)
      total += int'(seen[s]);
    return total;
  endfunction

  function automatic bit table_allows(int entry, logic [19:0] value);
    foreach (table_image[entry][k])
      if (table_image[entry][k] == value)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int table_entries_read(int lane);
    int total;
    total = 0;
    for (int entry = 0; entry < ENTRIES; entry++)
      total += int'(table_lane_entries[lane][entry]);
    return total;
  endfunction

  function automatic void clear_reads();
    for (int s = 0; s < SECTORS; s++)
      bank_reads[s] = 0;
  endfunction

endpackage
