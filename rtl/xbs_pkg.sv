package xbs_pkg;

  // sizing
  localparam int PORTS = 32;
  localparam int GROUP_PORTS = 4;
  localparam int GROUPS = PORTS / GROUP_PORTS;
  localparam int CLASSES = 4;
  localparam int VOQS = PORTS * CLASSES;
  localparam int BEATS = 4;
  localparam int BEAT_BITS = 128;

  // retry entries per port, accepted range 6 to 24; 13 brings a partition
  // nearest its planned 34,000 cells at synthesis
  localparam int RETRY_ENTRIES = 13;
  localparam int ENTRY_BITS = 5;
  localparam int CELL_SLOTS = 32;

  // staging depth follows from the ingress round trip, see the plan
  localparam int STAGING_CELLS = 3;

  // per-VOQ cell numbers for the egress reorder buffer
  localparam int SEQ_BITS = 6;

  localparam int COUNT_BITS = 16;

  localparam int PORT_BITS = 5;
  localparam int CLASS_BITS = 2;
  localparam int VOQ_BITS = PORT_BITS + CLASS_BITS;

  // register map
  localparam logic [31:0] ID_VALUE = 32'h5842_5301;

endpackage
