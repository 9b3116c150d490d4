// Block ports for the netlist benches

`define HFU_HEAD_PORTS(n) \
  logic h``n``_req_valid; \
  logic h``n``_req_ready; \
  logic [3:0] h``n``_req_opcode; \
  logic [15:0] h``n``_req_tag; \
  logic [29:0] h``n``_req_addr; \
  logic h``n``_rwd_valid; \
  logic h``n``_rwd_ready; \
  logic [3:0] h``n``_rwd_opcode; \
  logic [15:0] h``n``_rwd_tag; \
  logic [29:0] h``n``_rwd_addr; \
  logic [255:0] h``n``_rwd_data; \
  logic [31:0] h``n``_rwd_be; \
  logic h``n``_rwd_poison; \
  logic h``n``_rwd_last; \
  logic h``n``_ndr_valid; \
  logic h``n``_ndr_ready; \
  logic [2:0] h``n``_ndr_opcode; \
  logic [15:0] h``n``_ndr_tag; \
  logic h``n``_drs_valid; \
  logic h``n``_drs_ready; \
  logic [15:0] h``n``_drs_tag; \
  logic [255:0] h``n``_drs_data; \
  logic h``n``_drs_poison; \
  logic h``n``_drs_last; \
  logic h``n``_link_down;

// Hold a head idle, with both response channels ready
`define HFU_HEAD_IDLE(n) \
  h``n``_req_valid = 1'b0; \
  h``n``_req_opcode = '0; \
  h``n``_req_tag = '0; \
  h``n``_req_addr = '0; \
  h``n``_rwd_valid = 1'b0; \
  h``n``_rwd_opcode = '0; \
  h``n``_rwd_tag = '0; \
  h``n``_rwd_addr = '0; \
  h``n``_rwd_data = '0; \
  h``n``_rwd_be = '0; \
  h``n``_rwd_poison = 1'b0; \
  h``n``_rwd_last = 1'b0; \
  h``n``_ndr_ready = 1'b1; \
  h``n``_drs_ready = 1'b1; \
  h``n``_link_down = 1'b0;

`HFU_HEAD_PORTS(0)
`HFU_HEAD_PORTS(1)
`HFU_HEAD_PORTS(2)
`HFU_HEAD_PORTS(3)

logic mem_wr_valid;
logic [29:0] mem_wr_addr;
logic [511:0] mem_wr_data;
logic mem_wr_poison;
logic mem_wr_take;
logic mem_rd_valid;
logic [29:0] mem_rd_addr;
logic [9:0] mem_rd_tag;
logic mem_rd_take;
logic mem_rsp_valid;
logic [9:0] mem_rsp_tag;
logic [511:0] mem_rsp_data;
logic mem_rsp_poison;
logic mem_rsp_credit;

logic cfg_awvalid;
logic cfg_awready;
logic [11:0] cfg_awaddr;
logic cfg_wvalid;
logic cfg_wready;
logic [31:0] cfg_wdata;
logic [3:0] cfg_wstrb;
logic cfg_bvalid;
logic cfg_bready;
logic [1:0] cfg_bresp;
logic cfg_arvalid;
logic cfg_arready;
logic [11:0] cfg_araddr;
logic cfg_rvalid;
logic cfg_rready;
logic [31:0] cfg_rdata;
logic [1:0] cfg_rresp;

logic clk_core;
logic clk_cfg;
logic clk_mem;
logic clk_tst;
logic rst_core_n;
logic rst_cfg_n;
logic rst_mem_n;
logic test_mode;
logic scan_en;
logic [31:0] scan_in;
logic [31:0] scan_out;

// Hold every port idle: no request, no media traffic, no register access
task automatic hold_idle();
  `HFU_HEAD_IDLE(0)
  `HFU_HEAD_IDLE(1)
  `HFU_HEAD_IDLE(2)
  `HFU_HEAD_IDLE(3)
  mem_wr_take = 1'b0;
  mem_rd_take = 1'b0;
  mem_rsp_valid = 1'b0;
  mem_rsp_tag = '0;
  mem_rsp_data = '0;
  mem_rsp_poison = 1'b0;
  cfg_awvalid = 1'b0;
  cfg_awaddr = '0;
  cfg_wvalid = 1'b0;
  cfg_wdata = '0;
  cfg_wstrb = '0;
  cfg_bready = 1'b1;
  cfg_arvalid = 1'b0;
  cfg_araddr = '0;
  cfg_rready = 1'b1;
  scan_in = '0;
endtask
