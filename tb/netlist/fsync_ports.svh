// ============================================================================
// fsync_ports.svh
// Signals for every port of hoopoe_fsync
// ============================================================================

// clocks and resets
logic         core_clk;
logic         rx_clk;
logic         ref_clk;
logic         cfg_clk;
logic         scan_clk;
logic         core_rst_n;
logic         rx_rst_n;
logic         ref_rst_n;
logic         cfg_rst_n;

// ingress
logic [255:0] rx_tdata;
logic [31:0]  rx_tkeep;
logic         rx_tlast;
logic         rx_tvalid;
logic [4:0]   rx_tdest;
logic [1:0]   rx_tuser;
logic         rx_tready;

// memory port
logic [39:0]  mem_awaddr;
logic [7:0]   mem_awlen;
logic         mem_awvalid;
logic         mem_awready;
logic [255:0] mem_wdata;
logic [31:0]  mem_wstrb;
logic         mem_wlast;
logic         mem_wvalid;
logic         mem_wready;
logic [1:0]   mem_bresp;
logic         mem_bvalid;
logic         mem_bready;
logic [39:0]  mem_araddr;
logic [7:0]   mem_arlen;
logic         mem_arvalid;
logic         mem_arready;
logic [255:0] mem_rdata;
logic [1:0]   mem_rresp;
logic         mem_rlast;
logic         mem_rvalid;
logic         mem_rready;

// egress
logic [255:0] tx_tdata;
logic [31:0]  tx_tkeep;
logic         tx_tlast;
logic         tx_tvalid;
logic [4:0]   tx_tdest;
logic [2:0]   tx_tuser;
logic         tx_tready;

// station time and register port
logic [63:0]  st_time;
logic         reg_req;
logic         reg_we;
logic [15:0]  reg_addr;
logic [31:0]  reg_wdata;
logic         reg_ack;
logic [31:0]  reg_rdata;

// test
logic         test_mode;
logic         scan_en;
logic [15:0]  scan_in;
logic [15:0]  scan_out;
