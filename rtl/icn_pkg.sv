package icn_pkg;

  localparam int REPLAY_ENTRIES = 7;

  // sizes
  localparam int CORES = 64;
  localparam int TILES = 8;
  localparam int TILE_PORTS = 8;
  localparam int RADIX = 4;
  localparam int ADDR_W = 16;
  localparam int BANK_ADDR_W = 10;
  localparam int DATA_W = 32;
  localparam int STRB_W = 4;
  localparam int TAG_W = 4;
  localparam int ROUTE_W = 6;
  localparam int AGE_W = 6;
  localparam int PRESCALE_W = 3;
  localparam int SLOT_W = 6;
  localparam int APB_ADDR_W = 12;

  // links per tile
  localparam int LONG_LINKS = 6;
  localparam int SHORT_LINKS = 4;

  // pipeline timing
  localparam int WINDOW_CYCLES = 9;
  localparam int RESULT_DELAY = 9;

  // the token entry is chosen this many cycles before its token cycle, so an
  // attempt issued in the choice cycle has its result by then
  localparam int TOKEN_LEAD = RESULT_DELAY + 2;

  // the route field holds three base-4 digits at [5:4], [3:2] and [1:0].
  // each stage routes on one digit and writes a source digit in its place:
  //   into stage 1   {b2, b1, b0}
  //   after stage 1  {c0, b1, b0}
  //   after stage 2  {c0, c2, b0}
  //   after stage 3  {c2, c1, c0}, the requesting core
  typedef struct packed {
    logic [AGE_W-1:0]       age;
    logic                   head;
    logic                   valid;
    logic [ROUTE_W-1:0]     route;
    logic [BANK_ADDR_W-1:0] addr;
    logic [TAG_W-1:0]       tag;
    logic                   write;
    logic [STRB_W-1:0]      strb;
    logic [DATA_W-1:0]      wdata;
  } request_t;

  typedef struct packed {
    logic              valid;
    logic [TAG_W-1:0]  tag;
    logic [DATA_W-1:0] rdata;
  } response_t;

  typedef struct packed {
    logic      nack;
    response_t response;
  } return_t;

  localparam int REQUEST_W = 65;
  localparam int RETURN_W = 38;

endpackage
