// Frame and token records that the input stage queues for the reader.
package idft_record_pkg;
  import pusch_pkg::*;

  typedef struct packed {
    logic        frame;          // a transform, read before the token
    logic        cut;            // the transform was cut short and is skipped
    logic [11:0] m;
    logic [5:0]  index;
    logic [3:0]  ue;
    logic        parity;
    logic [3:0]  symbol;
    logic        slot_start;
    logic [3:0]  qm;
    logic [7:0]  llr_scale;
    logic        ptrs_enable;
    logic [1:0]  ptrs_groups;
    logic        ptrs_samples;
    sinr_t       sinr_min;
    logic        token;
    logic [3:0]  token_ue;
    logic        token_parity;
    logic [3:0]  token_symbol;
    logic        token_good;
    timestamp_t  token_timestamp;
    logic [3:0]  token_qm;
    logic [7:0]  token_llr_scale;
    logic        token_slot_start;
  } record_t;

endpackage
