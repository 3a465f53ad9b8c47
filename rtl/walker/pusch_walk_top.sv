// Tables, mask walker, walk-to-core FIFO and layer demap.
module pusch_walk_top
  import pusch_pkg::*;
  import walker_pkg::*;
#(
  parameter int CORE_FIFO_DEPTH_LOG2 = 5
) (
  // CTRL DOMAIN
  input  logic                              clock_ctrl,
  input  logic                              reset_ctrl,
  input  logic                              table_write_enable,
  input  logic [15:0]                       table_write_address,
  input  logic [31:0]                       table_write_data,
  output logic                              table_write_refused,
  input  logic                              commit_valid,
  input  logic [1:0]                        commit_bank,
  input  logic [15:0]                       commit_slot,
  output logic [3:0]                        bank_committed,
  output logic [3:0]                        bank_in_use,
  output logic [3:0][15:0]                  committed_slot,
  output logic                              frame_accepted,
  output logic                              slot_dropped,
  output logic                              uci_descriptor,
  output logic                              error_valid,
  output error_t                            error_code,
  output logic [15:0]                       error_slot,
  output logic [3:0]                        error_symbol,
  output logic [3:0]                        error_ue,

  // WALK DOMAIN
  input  logic                              clock_walk,
  input  logic                              reset_walk,
  input  rx_entry_t                         rx_entry,
  input  logic                              rx_empty,
  output logic                              rx_read,
  input  logic                              link_down,
  input  logic                              link_error,
  input  error_t                            link_error_code,
  output logic                              context_write,
  output logic [4:0]                        context_write_address,
  output context_config_t                   context_write_data,
  input  logic [1:0]                        sweep_done,

  // CORE DOMAIN
  input  logic                              clock_core,
  input  logic                              reset_core,
  output logic                              idft_valid,
  output walk_entry_t                       idft_entry,
  output logic                              bypass_valid,
  output symbol_entry_t                     bypass_entry
);

  logic        table_read_enable;
  logic [9:0]  table_read_address;
  logic [63:0] table_read_data;
  logic        lookup_valid;
  logic [15:0] lookup_slot;
  logic        lookup_hit;
  logic [1:0]  lookup_bank;
  logic [7:0]  lookup_descriptor_count;
  logic [15:0] head_slot;
  logic        head_hit;
  logic [1:0]  head_bank;
  logic [7:0]  head_descriptor_count;
  logic        release_bank;
  logic [3:0]  bank_changed;
  logic        tables_reset;
  logic        event_frame_accepted;
  logic        event_slot_dropped;
  logic        event_error_valid;
  error_t      event_error_code;
  logic [15:0] event_error_slot;
  logic [3:0]  event_error_symbol;
  logic [3:0]  event_error_ue;
  logic        core_write;
  core_word_t  core_write_data;
  logic        core_full;
  core_word_t  core_read_data;
  logic        core_empty;
  logic        core_read;

  pusch_tables tables (
    .clock_ctrl             (clock_ctrl),
    .reset_ctrl             (reset_ctrl),
    .table_write_enable     (table_write_enable),
    .table_write_address    (table_write_address),
    .table_write_data       (table_write_data),
    .table_write_refused    (table_write_refused),
    .commit_valid           (commit_valid),
    .commit_bank            (commit_bank),
    .commit_slot            (commit_slot),
    .bank_committed         (bank_committed),
    .bank_in_use            (bank_in_use),
    .committed_slot         (committed_slot),
    .frame_accepted         (frame_accepted),
    .slot_dropped           (slot_dropped),
    .uci_descriptor         (uci_descriptor),
    .error_valid            (error_valid),
    .error_code             (error_code),
    .error_slot             (error_slot),
    .error_symbol           (error_symbol),
    .error_ue               (error_ue),
    .clock_walk             (clock_walk),
    .reset_walk             (reset_walk),
    .tables_reset           (tables_reset),
    .read_enable            (table_read_enable),
    .read_address           (table_read_address),
    .read_data              (table_read_data),
    .lookup_valid           (lookup_valid),
    .lookup_slot            (lookup_slot),
    .lookup_hit             (lookup_hit),
    .lookup_bank            (lookup_bank),
    .lookup_descriptor_count(lookup_descriptor_count),
    .head_slot              (head_slot),
    .head_hit               (head_hit),
    .head_bank              (head_bank),
    .head_descriptor_count  (head_descriptor_count),
    .release_bank           (release_bank),
    .bank_changed           (bank_changed),
    .event_frame_accepted   (event_frame_accepted),
    .event_slot_dropped     (event_slot_dropped),
    .event_error_valid      (event_error_valid),
    .event_error_code       (event_error_code),
    .event_error_slot       (event_error_slot),
    .event_error_symbol     (event_error_symbol),
    .event_error_ue         (event_error_ue)
  );

  pusch_walker walker (
    .clock                  (clock_walk),
    .reset                  (reset_walk),
    .tables_reset           (tables_reset),
    .rx_entry               (rx_entry),
    .rx_empty               (rx_empty),
    .rx_read                (rx_read),
    .link_down              (link_down),
    .link_error             (link_error),
    .link_error_code        (link_error_code),
    .table_read_enable      (table_read_enable),
    .table_read_address     (table_read_address),
    .table_read_data        (table_read_data),
    .lookup_valid           (lookup_valid),
    .lookup_slot            (lookup_slot),
    .lookup_hit             (lookup_hit),
    .lookup_bank            (lookup_bank),
    .lookup_descriptor_count(lookup_descriptor_count),
    .head_slot              (head_slot),
    .head_hit               (head_hit),
    .head_bank              (head_bank),
    .head_descriptor_count  (head_descriptor_count),
    .release_bank           (release_bank),
    .bank_changed           (bank_changed),
    .sweep_done             (sweep_done),
    .event_frame_accepted   (event_frame_accepted),
    .event_slot_dropped     (event_slot_dropped),
    .event_error_valid      (event_error_valid),
    .event_error_code       (event_error_code),
    .event_error_slot       (event_error_slot),
    .event_error_symbol     (event_error_symbol),
    .event_error_ue         (event_error_ue),
    .context_write          (context_write),
    .context_write_address  (context_write_address),
    .context_write_data     (context_write_data),
    .core_write             (core_write),
    .core_data              (core_write_data),
    .core_full              (core_full)
  );

  // WALK TO CORE
  async_fifo #(
    .WIDTH     ($bits(core_word_t)),
    .DEPTH_LOG2(CORE_FIFO_DEPTH_LOG2)
  ) core_fifo (
    .write_clock (clock_walk),
    .write_reset (reset_walk),
    .write_enable(core_write),
    .write_data  (core_write_data),
    .full        (core_full),
    .write_level (),
    .read_clock  (clock_core),
    .read_reset  (reset_core),
    .read_enable (core_read),
    .read_data   (core_read_data),
    .empty       (core_empty),
    .read_level  ()
  );

  pusch_layer_demap layer_demap (
    .clock       (clock_core),
    .reset       (reset_core),
    .fifo_data   (core_read_data),
    .fifo_empty  (core_empty),
    .fifo_read   (core_read),
    .idft_valid  (idft_valid),
    .idft_entry  (idft_entry),
    .bypass_valid(bypass_valid),
    .bypass_entry(bypass_entry)
  );

endmodule
