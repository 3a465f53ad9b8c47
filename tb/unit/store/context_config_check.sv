// Simulation check that no context configuration is rewritten before the store has read it.
module context_config_check
  import pusch_pkg::*;
(
  input  logic            clock,           // walk
  input  logic            reset,           // walk reset, which clears the context memory

  // walker side
  input  logic            write,
  input  logic [4:0]      write_address,
  input  context_config_t write_data,

  // store side, at the write port of the store
  input  logic            entry_taken,     // an entry leaves the LLR FIFO head into the write port
  input  logic            entry_start,     // with entry_taken: a slot's first entry of its context
  input  logic            entry_abort,     // with entry_taken: a slot abort token
  input  logic            entry_named,     // with entry_abort: the walker's abort, which names its slot
  input  logic [15:0]     entry_slot,      // with entry_named: that slot
  input  logic [4:0]      entry_context,   // {parity, ue}
  input  logic [4:0]      read_address,
  input  context_config_t read_data,       // one cycle after the address

  output logic [31:0]     unread,
  output int              violations
);

  logic [31:0]      sweep_owed;     // only the abort sweep will read it
  logic [1:0][15:0] open_slot;      // slot of the last start of each parity
  logic [31:0][15:0] written_slot;
  logic             start_seen;
  logic [4:0]       start_context;
  logic             read_seen;
  logic [4:0]       read_context;

  initial violations = 0;

  always_ff @(posedge clock) begin
    start_seen    <= entry_taken && entry_start;
    start_context <= entry_context;
    read_seen     <= 1'b1;
    read_context  <= read_address;

    if (reset) begin
      unread     <= '0;
      sweep_owed <= '0;
      open_slot  <= '0;
      read_seen  <= 1'b0;
      start_seen <= 1'b0;
    end else begin
      // STORE READS
      // A slot's first entry takes the configuration in the cycle after its
      // address. After an abort token, the sweep may read the configuration
      // of a UE whose first entry never came, so any read of it then counts.
      if (start_seen) begin
        if (!unread[start_context]) begin
          $display("context_config_check: ERROR context %0d started a slot on a configuration it had already read (slot %0d)",
                 start_context, read_data.slot);
          violations <= violations + 1;
        end else if (read_data.slot != written_slot[start_context]) begin
          $display("context_config_check: ERROR context %0d read the configuration of slot %0d, written for slot %0d",
                 start_context, read_data.slot, written_slot[start_context]);
          violations <= violations + 1;
        end
        unread[start_context]     <= 1'b0;
        sweep_owed[start_context] <= 1'b0;
        open_slot[start_context[4]] <= read_data.slot;
      end
      if (read_seen && sweep_owed[read_context] && read_data.slot == written_slot[read_context]) begin
        unread[read_context]     <= 1'b0;
        sweep_owed[read_context] <= 1'b0;
      end

      // Only the dropped slot's own configurations, not those already
      // written for the next slot of the parity. The walker's abort names
      // the dropped slot, which may have started no context.
      if (entry_taken && entry_abort)
        for (int ue = 0; ue < 16; ue++)
          if (unread[{entry_context[4], 4'(ue)}]
              && written_slot[{entry_context[4], 4'(ue)}] == (entry_named ? entry_slot : open_slot[entry_context[4]]))
            sweep_owed[{entry_context[4], 4'(ue)}] <= 1'b1;

      // WALKER WRITES
      if (write) begin
        if (unread[write_address]) begin
          $display("context_config_check: ERROR context %0d rewritten for slot %0d before the store read it for slot %0d",
                 write_address, write_data.slot, written_slot[write_address]);
          violations <= violations + 1;
        end
        unread[write_address]       <= 1'b1;
        sweep_owed[write_address]   <= 1'b0;
        written_slot[write_address] <= write_data.slot;
      end
    end
  end

endmodule
