// -----------------------------------------------------------------------------
// sum_bank_monitor.sv : read schedule check of the sum banks
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps

package sum_bank_check;

  localparam int BANKS = 4;

  // monitored banks
  string   bank_path      [$];
  int      bank_partition [$];
  int      bank_number    [$];
  longint  bank_reads     [$];

  // partitions, named by the path above their banks
  string   partition_path [$];
  realtime partition_time [$];
  int      partition_bank [$];

  // Initialized here, since gate runs fill uninitialized variables at random
  bit      armed        = 1'b0;
  int      errors       = 0;
  int      windows      = 0;
  int      window_shots = -1;
  longint  window_sums  = 0;

  // Print the verdict line first, as the bench does, because a simulator may
  // stop at $error.
  function automatic void fail(input string text);
    errors++;
    $display("BENCH FAIL");
    $error("sum banks: %s", text);
  endfunction

  // Names the bank by the g_bank[N] step of the instance path, which RTL,
  // flattened RTL and both netlists keep.
  function automatic int attach(input string path);
    int    start;
    int    stop;
    int    number;
    int    partition;
    string prefix;

    start = -1;
    for (int i = 0; i + 7 <= path.len(); i++) begin
      if (path.substr(i, i + 6) == "g_bank[") begin
        start = i;
      end
    end
    if (start < 0) begin
      fail($sformatf("no g_bank[N] step in %s, cannot tell its bank", path));
      return -1;
    end
    stop = start + 7;
    number = 0;
    while (stop < path.len() && path[stop] >= "0" && path[stop] <= "9") begin
      number = number * 10 + (path[stop] - "0");
      stop++;
    end
    if (stop == start + 7 || stop >= path.len() || path[stop] != "]" || number >= BANKS) begin
      fail($sformatf("bad bank number in %s", path));
      return -1;
    end

    prefix = path.substr(0, start - 1);
    partition = -1;
    foreach (partition_path[p]) begin
      if (partition_path[p] == prefix) begin
        partition = p;
      end
    end
    if (partition < 0) begin
      partition = partition_path.size();
      partition_path.push_back(prefix);
      partition_time.push_back(-1.0);
      partition_bank.push_back(-1);
    end

    foreach (bank_path[b]) begin
      if (bank_partition[b] == partition && bank_number[b] == number) begin
        fail($sformatf("bank %0d of %s monitored twice", number, prefix));
        return -1;
      end
    end
    bank_path.push_back(path);
    bank_partition.push_back(partition);
    bank_number.push_back(number);
    bank_reads.push_back(0);
    return bank_path.size() - 1;
  endfunction

  // Every partition must show all its banks, or the checks below see nothing.
  function automatic bit complete();
    int count;
    if (partition_path.size() == 0) begin
      fail("no sum bank is monitored");
      return 0;
    end
    foreach (partition_path[p]) begin
      count = 0;
      foreach (bank_partition[b]) begin
        if (bank_partition[b] == p) begin
          count++;
        end
      end
      if (count != BANKS) begin
        fail($sformatf("%0d banks monitored in %s, expected %0d", count, partition_path[p], BANKS));
        return 0;
      end
    end
    return 1;
  endfunction

  // Called by the bench as rst_n falls: the window in progress is abandoned.
  function automatic void restart();
    armed = 1'b1;
    window_shots = -1;
    window_sums = 0;
    foreach (bank_reads[b]) begin
      bank_reads[b] = 0;
    end
  endfunction

  // Port A reads, at most one bank of a partition in a clock cycle
  function automatic void read(input int bank);
    int partition;
    if (!armed || bank < 0) begin
      return;
    end
    partition = bank_partition[bank];
    if (partition_time[partition] == $realtime) begin
      fail($sformatf("banks %0d and %0d of %s read in one cycle", partition_bank[partition],
                     bank_number[bank], partition_path[partition]));
    end
    partition_time[partition] = $realtime;
    partition_bank[partition] = bank_number[bank];
    bank_reads[bank]++;
  endfunction

  function automatic void write_port_read(input int bank);
    if (armed && bank >= 0) begin
      fail($sformatf("read on the write port of %s", bank_path[bank]));
    end
  endfunction

  // Expected drain flits of the partition's own fiber. A window of S shots
  // and N sums reads every bank (S + 1) N / 4 times: S accumulations and one
  // drain read of each of its words.
  function automatic void drained(input logic [35:0] flit, input logic [1:0] fiber);
    longint expected;
    if (!armed || flit[33:32] != fiber) begin
      return;
    end
    if (flit[35:34] == 2'd0) begin
      window_shots = flit[21:9];
      window_sums = 0;
      return;
    end
    window_sums++;
    if (flit[35:34] != 2'd2) begin
      return;
    end

    if (window_shots >= 0 && complete()) begin
      expected = (window_shots + 1) * window_sums / BANKS;
      foreach (bank_reads[b]) begin
        if (bank_reads[b] != expected) begin
          fail($sformatf("bank %0d read %0d times in a window of %0d shots and %0d sums, expected %0d",
                         bank_number[b], bank_reads[b], window_shots, window_sums, expected));
        end
      end
      windows++;
    end
    window_shots = -1;
    window_sums = 0;
    foreach (bank_reads[b]) begin
      bank_reads[b] = 0;
    end
  endfunction

  function automatic void report();
    if (complete()) begin
      $display("sum banks: %0d banks in %0d partition(s), read counts checked in %0d windows",
               bank_path.size(), partition_path.size(), windows);
    end
  endfunction

endpackage

// =============================================================================
// Monitor, bound into every instance of the SRAM macro
// =============================================================================

module sum_bank_monitor (
  input logic port_a_clk,
  input logic port_a_enable,
  input logic port_a_read,
  input logic port_b_clk,
  input logic port_b_enable,
  input logic port_b_read
);

  int bank = -1;

  initial begin
    bank = sum_bank_check::attach($sformatf("%m"));
  end

  always @(posedge port_a_clk) begin
    if (port_a_enable && port_a_read) begin
      sum_bank_check::read(bank);
    end
  end

  always @(posedge port_b_clk) begin
    if (port_b_enable && port_b_read) begin
      sum_bank_check::write_port_read(bank);
    end
  end

endmodule

bind RM_IHPSG13_2P_1024x32_c2_bm_bist sum_bank_monitor u_sum_bank_monitor (
  .port_a_clk    (A_CLK),
  .port_a_enable (A_MEN),
  .port_a_read   (A_REN),
  .port_b_clk    (B_CLK),
  .port_b_enable (B_MEN),
  .port_b_read   (B_REN)
);
