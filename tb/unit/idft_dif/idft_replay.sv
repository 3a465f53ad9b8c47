// Stand-in for pusch_tp_path that replays the expected output at the expected latency.
module idft_replay
  import pusch_pkg::*;
(
  input  logic          clock,
  input  logic          reset,
  input  logic          in_valid,
  input  walk_entry_t   in_entry,
  input  int            mark,           // transform whose last pair is offered
  output logic          out_valid,
  input  logic          out_ready,
  output symbol_entry_t out_entry,
  output logic          overflow
);

  localparam int DEFAULT_LATENCY = 100;

  // EXPECTED ENTRIES
  // Samples of one transform are packed two to an entry. The last entry of a
  // transform is due at its target latency, and each earlier one a cycle
  // before the next.
  typedef int item_t [14];
  typedef struct {
    int            kind;          // 0 samples, 1 token, -1 end of a reset segment
    int            transform;
    int            from_end;      // entries of its transform after this one
    int            token_index;   // tokens before it in its segment
    symbol_entry_t entry;
  } replay_t;

  replay_t entries [$];
  int      latency [int];

  function automatic symbol_entry_t pack(input item_t first, input item_t second, input bit two);
    symbol_entry_t entry;
    entry            = '0;
    entry.token      = 1'(first[0]);
    entry.valid      = first[0] ? 2'b00 : two ? 2'b11 : 2'b01;
    entry.re[0].i    = 12'(first[1]);
    entry.re[0].q    = 12'(first[2]);
    entry.re[1].i    = 12'(second[1]);
    entry.re[1].q    = 12'(second[2]);
    entry.cw_index   = $bits(entry.cw_index)'(first[3]);
    entry.sinr[0]    = $bits(entry.sinr[0])'(first[4]);
    entry.sinr[1]    = $bits(entry.sinr[1])'(second[4]);
    entry.ue         = 4'(first[5]);
    entry.parity     = 1'(first[6]);
    entry.symbol     = 4'(first[7]);
    entry.qm         = 4'(first[8]);
    entry.llr_scale  = 8'(first[9]);
    entry.slot_start = 1'(first[10]);
    entry.good       = 1'(first[11]);
    entry.timestamp  = 16'(first[12]);
    return entry;
  endfunction

  initial begin
    string   directory;
    int      file;
    item_t   items [$];
    item_t   item;
    int      fields;
    string   kind;
    int      values [5];
    int      tokens;
    int      start;

    if (!$value$plusargs("dir=%s", directory)) directory = "build/unit/idft_dif";
    file = $fopen({directory, "/expected.txt"}, "r");
    while (file != 0 && !$feof(file)) begin
      fields = 0;
      for (int f = 0; f < 14; f++) if ($fscanf(file, "%d", item[f]) == 1) fields++;
      if (fields == 14) items.push_back(item);
    end

    // A frame that may be lost is replayed whole.
    foreach (items[n]) begin
      if (items[n][0] == 2) items[n][0] = 0;
      if (items[n][0] == 3) items[n][0] = 1;
    end
    file = $fopen({directory, "/timing.txt"}, "r");
    while (file != 0 && $fscanf(file, "%s", kind) == 1) begin
      if (kind == "L") begin
        for (int f = 0; f < 5; f++) void'($fscanf(file, "%d", values[f]));
        latency[values[0]] = values[2] >= 0 ? values[2] : DEFAULT_LATENCY;
      end else if (kind == "P") begin
        for (int f = 0; f < 4; f++) void'($fscanf(file, "%d", values[f]));
      end else void'($fscanf(file, "%d", values[0]));
    end

    // A run of samples belongs to the transform that marks its last sample.
    tokens = 0;
    start  = entries.size();
    for (int n = 0; n < items.size(); n++) begin
      replay_t row;
      row.kind        = items[n][0];
      row.transform   = -1;
      row.from_end    = 0;
      row.token_index = tokens;
      if (items[n][0] == 0) begin
        bit    two;
        item_t later;
        two       = n + 1 < items.size() && items[n + 1][0] == 0 && items[n][13] < 0;
        later     = two ? items[n + 1] : items[n];
        row.entry = pack(items[n], later, two);
        if (later[13] >= 0) begin
          for (int e = start; e < entries.size(); e++) begin
            entries[e].transform = later[13];
            entries[e].from_end  = entries.size() - e;
          end
          row.transform = later[13];
        end
        if (two) n++;
      end else begin
        item    = items[n];
        item[0] = row.kind;
        row.entry = pack(item, item, 1'b0);
        if (items[n][0] == 1) tokens++;
        else if (items[n][0] == -1) tokens = 0;
      end
      entries.push_back(row);
      if (row.kind != 0 || row.transform >= 0) start = entries.size();
    end
  end

  // INPUT
  longint cycle = 0;
  longint due [int];             // cycle at which a transform's last entry is due
  int     tokens_in = 0;         // tokens taken since the last reset
  int     remaining = 0;         // pairs still due in the open frame

  always @(posedge clock) begin
    cycle    <= cycle + 1;
    overflow <= 1'b0;
    if (reset) begin
      tokens_in = 0;
      remaining = 0;
    end else if (in_valid) begin
      if (mark >= 0) due[mark] = cycle + (latency.exists(mark) ? latency[mark] : DEFAULT_LATENCY);
      if ((in_entry.token || in_entry.first) && remaining > 0) overflow <= 1'b1;
      if (in_entry.token) begin
        tokens_in++;
        remaining = 0;
      end else begin
        if (in_entry.first) remaining = 6 * int'(in_entry.prb_count);
        remaining--;
        if (in_entry.last && remaining != 0) begin
          overflow <= 1'b1;
          remaining = 0;
        end
      end
    end
  end

  // OUTPUT
  int  position = 0;
  bit  reset_seen = 1'b1;      // the reset at time 0 drops nothing

  function automatic bit ready_to_send(input replay_t row);
    if (row.kind == 1) return tokens_in > row.token_index;
    if (row.kind != 0 || row.transform < 0 || !due.exists(row.transform)) return 0;
    return cycle + 1 >= due[row.transform] - row.from_end;
  endfunction

  always @(posedge clock) begin
    if (reset) begin
      out_valid <= 1'b0;
      if (!reset_seen) begin
        while (position < entries.size() && entries[position].kind != -1) position++;
        position++;
      end
      reset_seen = 1'b1;
    end else begin
      reset_seen = 1'b0;
      if (!out_valid || out_ready) begin
        if (position < entries.size() && ready_to_send(entries[position])) begin
          out_valid <= 1'b1;
          out_entry <= entries[position].entry;
          position++;
        end else begin
          out_valid <= 1'b0;
        end
      end
    end
  end

endmodule
