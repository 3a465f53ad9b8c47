// Frame and token records that the input stage queues for the reader.
package idft_record_pkg;

  // A record holds a transform, a token, or a cut transform followed by its
  // token, whose fields it then carries.
  typedef struct packed {
    logic        frame;
    logic        cut;            // the transform was cut short and is skipped
    logic        token;
    logic [5:0]  index;          // length index
    logic [3:0]  ue;
    logic        parity;
    logic [3:0]  symbol;
    logic        slot_start;
    logic [3:0]  qm;
    logic [7:0]  llr_scale;
    logic        ptrs_enable;
    logic [1:0]  ptrs_groups;
    logic        ptrs_samples;
    logic        good;
    logic [15:0] value;          // smallest SINR item of a frame, timestamp of a token
  } record_t;

endpackage
