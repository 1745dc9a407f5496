// AHB-Lite transfer record shared by the bench and its master
package kerkrade_cmp_tb_ahb_pkg;

  typedef struct {
    bit          write;
    logic [15:0] address;
    logic [31:0] wdata;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic [31:0] rdata;
    bit          error;
    bit          done;
    int          wait_states;
    bit          select;
  } transfer_t;

endpackage
