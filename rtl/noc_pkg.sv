// Flit, packet and configuration formats shared by every level
package noc_pkg;

  // Flit
  localparam int FLIT_W = 144;
  localparam int PAYLOAD_W = 128;
  localparam int VC_ID_W = 2;
  localparam int MAX_VCS = 4;

  // VCs per link: 2 to 4 accepted. The first synthesis gave 36,700 router cells
  // at 4, 31,900 at 3 and 29,400 at 2, so 2 comes nearest the planned 22,000.
  // Every level takes the count from here, because the segment instantiates its
  // hardened partitions without parameters. A build sets another with NOC_NUM_VCS.
`ifdef NOC_NUM_VCS
  localparam int DEFAULT_NUM_VCS = `NOC_NUM_VCS;
`else
  localparam int DEFAULT_NUM_VCS = 2;
`endif

  // Credits that the memory partition gives each request VC of a router port.
  // They cover the credit round trip of a pipelined memory link, and no more,
  // because every entry is a flop.
  localparam int MEM_LINK_DEPTH = 16;

  localparam int F_VC_HI = 143;
  localparam int F_VC_LO = 142;
  localparam int F_HEAD = 141;
  localparam int F_TAIL = 140;
  localparam int F_POISON = 139;

  // Head flit payload
  localparam int NODE_W = 6;
  localparam int TAG_W = 13;
  localparam int LINE_ADDR_W = 34;
  localparam int STRB_W = 64;

  localparam int H_DEST_HI = 127;
  localparam int H_DEST_LO = 122;
  localparam int H_SRC_HI = 121;
  localparam int H_SRC_LO = 116;
  localparam int H_OP_HI = 115;
  localparam int H_OP_LO = 113;
  localparam int H_STATUS_HI = 112;
  localparam int H_STATUS_LO = 111;
  localparam int H_TAG_HI = 110;
  localparam int H_TAG_LO = 98;
  localparam int H_ADDR_HI = 97;
  localparam int H_ADDR_LO = 64;
  localparam int H_STRB_HI = 63;
  localparam int H_STRB_LO = 0;

  // Configuration packet, head flit alone
  localparam int H_CFG_ADDR_HI = 75;
  localparam int H_CFG_ADDR_LO = 64;
  localparam int H_CFG_DATA_HI = 31;
  localparam int H_CFG_DATA_LO = 0;

  // Opcodes
  localparam logic [2:0] OP_READ_REQ = 3'd0;
  localparam logic [2:0] OP_WRITE_REQ = 3'd1;
  localparam logic [2:0] OP_READ_RESP = 3'd2;
  localparam logic [2:0] OP_WRITE_ACK = 3'd3;
  localparam logic [2:0] OP_CONFIG = 3'd4;

  // Response status, as AXI
  localparam logic [1:0] ST_OKAY = 2'd0;
  localparam logic [1:0] ST_SLVERR = 2'd2;
  localparam logic [1:0] ST_DECERR = 2'd3;

  // Nodes: {segment, local}, local 0 to 3 are the fabric ports, 4 the memory
  localparam int SEG_W = 3;
  localparam int LOCAL_W = 3;
  localparam logic [2:0] LOCAL_MEM = 3'd4;

  // Router ports, also the route table's entries
  localparam logic [1:0] PORT_OUTER = 2'd0;
  localparam logic [1:0] PORT_INNER = 2'd1;
  localparam logic [1:0] PORT_FAB = 2'd2;
  localparam logic [1:0] PORT_MEM = 2'd3;

  // Response buffer depth per VC that the fabric adapter advertises to the router
  localparam int FAB_RESP_DEPTH = 8;

  // Configuration bus
  localparam int CFG_ADDR_W = 12;
  localparam int CFG_DATA_W = 32;

  // Fabric AXI port
  localparam int AXI_ID_W = 4;
  localparam int AXI_ADDR_W = 40;
  localparam int AXI_DATA_W = 256;
  localparam int AXI_STRB_W = 32;

  // Controller port
  localparam int MC_TAG_W = 5;
  localparam int MC_DATA_W = 256;
  localparam int MC_STRB_W = 32;

  // Scan chains with their own ports, one clock domain each
  localparam int ROUTER_SCAN_CHAINS = 13;
  localparam int MEM_SCAN_CHAINS = 26;
  localparam int TOP_SCAN_CHAINS = 11;
  localparam int SEGMENT_SCAN_CHAINS = 4 * ROUTER_SCAN_CHAINS + MEM_SCAN_CHAINS + TOP_SCAN_CHAINS;

endpackage
