// Pins of polecat_acq as the testbench sees them

interface acq_tb_if;

  logic         clk_sample;
  logic         clk_reg;
  logic         rst_sample_n;
  logic         rst_reg_n;
  logic [127:0] adc0_data;
  logic         adc0_valid;
  logic [127:0] adc1_data;
  logic         adc1_valid;
  logic [127:0] adc2_data;
  logic         adc2_valid;
  logic [127:0] adc3_data;
  logic         adc3_valid;
  logic         trig_valid;
  logic [5:0]   trig_position;
  logic [31:0]  trig_timestamp;
  logic [127:0] rd_data;
  logic         rd_valid;
  logic         rd_last;
  logic         rd_ready;
  logic         reg_req;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         test_mode;

endinterface
