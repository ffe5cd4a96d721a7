// Dorsten-CBU shared types

package cbu_pkg;

  // sizes
  localparam int NUM_PORTS = 4;
  localparam int NUM_SOURCES = 8;
  localparam int NUM_BANKS = 2;
  localparam int ADDR_W = 48;
  localparam int ID_W = 6;
  localparam int CAP_W = 128;
  localparam int MISSQ_DEPTH = 14;
  localparam int MISSQ_IDX_W = 4;
  localparam int EGRESS_DEPTH = 4;

  // verdict reasons
  localparam logic [2:0] REASON_NONE = 3'd0;
  localparam logic [2:0] REASON_TAG = 3'd1;
  localparam logic [2:0] REASON_FORMAT = 3'd2;
  localparam logic [2:0] REASON_BURST = 3'd3;
  localparam logic [2:0] REASON_SEALED = 3'd4;
  localparam logic [2:0] REASON_PERM = 3'd5;
  localparam logic [2:0] REASON_BOUNDS = 3'd6;

  // replay result carried by a queued request
  localparam logic [1:0] RESULT_NONE = 2'd0;
  localparam logic [1:0] RESULT_HIT = 2'd1;
  localparam logic [1:0] RESULT_VALID = 2'd2;
  localparam logic [1:0] RESULT_INVALID = 2'd3;

  // commit outcome of a lane, towards the miss queue
  localparam logic [2:0] COMMIT_HIT = 3'd0;
  localparam logic [2:0] COMMIT_ENQ_READY = 3'd1;
  localparam logic [2:0] COMMIT_ENQ_MISS = 3'd2;
  localparam logic [2:0] COMMIT_REPLAY_DONE = 3'd3;
  localparam logic [2:0] COMMIT_REPLAY_BOUNCE = 3'd4;

  // device request as accepted
  typedef struct packed {
    logic [47:0] addr;
    logic [5:0] id;
    logic [7:0] len;
    logic [2:0] size;
    logic [1:0] burst;
    logic lock;
    logic [3:0] cache;
    logic [2:0] prot;
    logic [3:0] qos;
    logic [47:0] handle;
    logic [127:0] cap;
  } req_t;

  // request state that travels with it through the lanes
  typedef struct packed {
    logic [2:0] src;
    logic gen;
    logic replay;
    logic [MISSQ_IDX_W-1:0] qidx;
    logic [1:0] result;
    logic result_epoch;
  } meta_t;

  // memory-side request
  typedef struct packed {
    logic [47:0] addr;
    logic [5:0] id;
    logic [7:0] len;
    logic [2:0] size;
    logic [1:0] burst;
    logic lock;
    logic [3:0] cache;
    logic [2:0] prot;
    logic [3:0] qos;
    logic [3:0] verdict;
  } memreq_t;

  // granted burst, as the tracker keeps it
  typedef struct packed {
    logic [1:0] port;
    logic write;
    logic [5:0] id;
    logic [48:0] base;
    logic [48:0] top;
  } burst_t;

  // denial, as the error log keeps it
  typedef struct packed {
    logic [2:0] reason;
    logic [1:0] port;
    logic write;
    logic [5:0] id;
    logic [47:0] addr;
    logic [47:0] handle;
  } denial_t;

endpackage
