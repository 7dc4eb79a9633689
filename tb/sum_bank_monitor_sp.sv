// -----------------------------------------------------------------------------
// sum_bank_monitor_sp.sv : access schedule check of single-port sum banks
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps

package sum_bank_check;

  localparam int BANKS   = 2;
  localparam int WORDS   = 1024;
  localparam int REPORTS = 20;

  // monitored banks
  string   bank_path      [$];
  int      bank_partition [$];
  int      bank_number    [$];
  longint  bank_reads     [$];
  longint  bank_writes    [$];
  int      bank_cleared   [$];
  bit      bank_word_clear[$][WORDS];

  // partitions, named by the path above their banks
  string   partition_path [$];
  realtime partition_time [$];
  int      partition_bank [$];
  bit      partition_read [$];

  // Given values here rather than at time 0, so that the bench's first
  // calls find them set.
  bit      armed        = 1'b0;
  int      errors       = 0;
  int      windows      = 0;
  int      clears       = 0;
  int      window_shots = -1;
  longint  window_sums  = 0;

  // The verdict line goes out ahead of the message, in case the simulator
  // stops at $error. Only the first few failures are printed.
  function automatic void fail(input string text);
    errors++;
    if (errors <= REPORTS) begin
      $display("BENCH FAIL");
      $error("sum banks: %s", text);
    end
  endfunction

  // ===========================================================================
  // Bank registration
  // ===========================================================================

  // The bank number is the index of the last g_bank[] scope in the instance
  // path, and the text ahead of that scope names the partition.
  function automatic int bank_index(input string path, output string partition_name);
    string tag;
    int    open;
    int    close;
    tag = "g_bank[";
    open = -1;
    for (int i = path.len() - tag.len(); i >= 0 && open < 0; i--) begin
      if (path.substr(i, i + tag.len() - 1) == tag) begin
        open = i;
      end
    end
    if (open < 0) begin
      return -1;
    end
    close = open + tag.len();
    while (close < path.len() && path[close] != "]") begin
      if (path[close] < "0" || path[close] > "9") begin
        return -1;
      end
      close++;
    end
    if (close == open + tag.len() || close == path.len()) begin
      return -1;
    end
    partition_name = path.substr(0, open - 1);
    return path.substr(open + tag.len(), close - 1).atoi();
  endfunction

  function automatic int attach(input string path);
    int    number;
    int    partition;
    string partition_name;
    bit    words [WORDS];

    number = bank_index(path, partition_name);
    if (number < 0 || number >= BANKS) begin
      fail($sformatf("cannot tell bank 0 or 1 from the path %s", path));
      return -1;
    end

    partition = -1;
    foreach (partition_path[p]) begin
      if (partition_path[p] == partition_name) begin
        partition = p;
      end
    end
    if (partition < 0) begin
      partition_path.push_back(partition_name);
      partition_time.push_back(-1.0);
      partition_bank.push_back(-1);
      partition_read.push_back(1'b0);
      partition = partition_path.size() - 1;
    end
    foreach (bank_path[b]) begin
      if (bank_partition[b] == partition && bank_number[b] == number) begin
        fail($sformatf("%s and %s are both bank %0d", bank_path[b], path, number));
        return -1;
      end
    end

    bank_path.push_back(path);
    bank_partition.push_back(partition);
    bank_number.push_back(number);
    bank_reads.push_back(0);
    bank_writes.push_back(0);
    bank_cleared.push_back(0);
    bank_word_clear.push_back(words);
    return bank_path.size() - 1;
  endfunction

  // Every partition must show both its banks, or the checks below see nothing.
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

  function automatic void clear_counts();
    foreach (bank_reads[b]) begin
      bank_reads[b] = 0;
      bank_writes[b] = 0;
    end
  endfunction

  // Called by the bench as rst_n falls: the window in progress is abandoned
  // and the clear starts again.
  function automatic void restart();
    armed = 1'b1;
    window_shots = -1;
    window_sums = 0;
    clear_counts();
    foreach (partition_read[p]) begin
      partition_read[p] = 1'b0;
    end
    foreach (bank_cleared[b]) begin
      bank_cleared[b] = 0;
      for (int word = 0; word < WORDS; word++) begin
        bank_word_clear[b][word] = 1'b0;
      end
    end
  endfunction

  // ===========================================================================
  // Accesses, called at each clock edge of a bank
  // ===========================================================================

  // The first read after a reset ends the clear, which must have written
  // zero to every word of both banks. Writes before it are the clear's and
  // are not counted in the window. The clear also writes word 0 while the
  // reset is held, so its length is not checked.
  function automatic void first_read(input int partition);
    partition_read[partition] = 1'b1;
    foreach (bank_partition[b]) begin
      if (bank_partition[b] == partition) begin
        if (bank_cleared[b] != WORDS) begin
          fail($sformatf("bank %0d of %s read after a clear of %0d of its %0d words", bank_number[b],
                         partition_path[partition], bank_cleared[b], WORDS));
        end
        bank_writes[b] = 0;
      end
    end
    clears++;
  endfunction

  function automatic void access(input int bank, input bit read, input bit write, input logic [9:0] word,
                                 input bit zero);
    int partition;
    if (!armed || bank < 0) begin
      return;
    end
    partition = bank_partition[bank];

    if (read && write) begin
      fail($sformatf("bank %0d of %s read and written in one cycle (word %0d)", bank_number[bank],
                     partition_path[partition], word));
    end

    if (write) begin
      bank_writes[bank]++;
      if (!partition_read[partition] && zero && !bank_word_clear[bank][word]) begin
        bank_word_clear[bank][word] = 1'b1;
        bank_cleared[bank]++;
      end
    end

    if (read) begin
      if (partition_time[partition] == $realtime) begin
        fail($sformatf("banks %0d and %0d of %s read in one cycle", partition_bank[partition],
                       bank_number[bank], partition_path[partition]));
      end
      partition_time[partition] = $realtime;
      partition_bank[partition] = bank_number[bank];
      if (!partition_read[partition]) begin
        first_read(partition);
      end
      bank_reads[bank]++;
    end
  endfunction

  // ===========================================================================
  // Drained windows
  // ===========================================================================

  // Expected drain flits of the partition's own fiber. A window of S shots
  // and N sums reads each bank S N / 4 times to accumulate and N / 2 times
  // to drain, and writes it S N / 4 times and N / 4 times.
  function automatic void drained(input logic [35:0] flit, input logic [1:0] fiber);
    longint reads_expected;
    longint writes_expected;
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
      if (window_sums % 8 != 0) begin
        fail($sformatf("window of %0d sums, not whole bins", window_sums));
      end
      reads_expected  = window_shots * window_sums / 4 + window_sums / 2;
      writes_expected = window_shots * window_sums / 4 + window_sums / 4;
      foreach (bank_reads[b]) begin
        if (bank_reads[b] != reads_expected) begin
          fail($sformatf("bank %0d read %0d times in a window of %0d shots and %0d sums, expected %0d",
                         bank_number[b], bank_reads[b], window_shots, window_sums, reads_expected));
        end
        if (bank_writes[b] != writes_expected) begin
          fail($sformatf("bank %0d written %0d times in a window of %0d shots and %0d sums, expected %0d",
                         bank_number[b], bank_writes[b], window_shots, window_sums, writes_expected));
        end
      end
      windows++;
    end
    window_shots = -1;
    window_sums = 0;
    clear_counts();
  endfunction

  // A run that checked no window has checked no read count.
  function automatic void report();
    if (complete()) begin
      $display("sum banks: %0d banks in %0d partition(s), %0d clears and read counts of %0d windows checked",
               bank_path.size(), partition_path.size(), clears, windows);
      if (windows == 0) begin
        fail("no window drained, so no read count was checked");
      end
    end
  endfunction

endpackage

// =============================================================================
// Monitor, bound into every instance of the SRAM macro
// =============================================================================

module sum_bank_monitor_sp (
  input logic        clk,
  input logic        memory_enable,
  input logic        write_enable,
  input logic        read_enable,
  input logic [9:0]  address,
  input logic [63:0] data_in,
  input logic [63:0] bit_mask,
  input logic        bist_clk,
  input logic        bist_enable,
  input logic        bist_memory_enable,
  input logic        bist_write_enable,
  input logic        bist_read_enable
);

  int bank = -1;

  initial begin
    bank = sum_bank_check::attach($sformatf("%m"));
  end

  // Port A only, with known enables and whole words
  always @(posedge clk) begin
    if (sum_bank_check::armed && bank >= 0) begin
      if ({bist_clk, bist_enable, bist_memory_enable, bist_write_enable, bist_read_enable} !== 5'b0) begin
        sum_bank_check::fail($sformatf("BIST inputs of %m active or unknown: clk %b en %b men %b wen %b ren %b",
                                       bist_clk, bist_enable, bist_memory_enable, bist_write_enable,
                                       bist_read_enable));
      end
      if (memory_enable === 1'b1) begin
        if ((write_enable !== 1'b0 && write_enable !== 1'b1) || (read_enable !== 1'b0 && read_enable !== 1'b1)) begin
          sum_bank_check::fail($sformatf("%m enabled with write %b and read %b", write_enable, read_enable));
        end else if (^address === 1'bx) begin
          sum_bank_check::fail($sformatf("%m accessed at an unknown address"));
        end else begin
          if (write_enable && bit_mask !== '1) begin
            sum_bank_check::fail($sformatf("%m written with bit mask %016h, not a whole word", bit_mask));
          end
          sum_bank_check::access(bank, read_enable, write_enable, address, data_in === '0);
        end
      end else if (memory_enable !== 1'b0) begin
        sum_bank_check::fail($sformatf("memory enable of %m is %b", memory_enable));
      end
    end
  end

endmodule

bind RM_IHPSG13_1P_1024x64_c2_bm_bist sum_bank_monitor_sp u_sum_bank_monitor (
  .clk                (A_CLK),
  .memory_enable      (A_MEN),
  .write_enable       (A_WEN),
  .read_enable        (A_REN),
  .address            (A_ADDR),
  .data_in            (A_DIN),
  .bit_mask           (A_BM),
  .bist_clk           (A_BIST_CLK),
  .bist_enable        (A_BIST_EN),
  .bist_memory_enable (A_BIST_MEN),
  .bist_write_enable  (A_BIST_WEN),
  .bist_read_enable   (A_BIST_REN)
);
