// APB master tasks

  // Register map
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] CONFIG = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] ID = 12'h00C;
  localparam logic [31:0] ID_VALUE = 32'h5653_4D01;

  // Present a setup phase
  task automatic apb_setup(input bit write, input logic [11:0] address, input logic [31:0] data);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
  endtask

  // Turn the setup phase into the access phase
  task automatic apb_access();
    apb_penable = 1'b1;
  endtask

  // Return the bus to idle
  task automatic apb_release();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  endtask
