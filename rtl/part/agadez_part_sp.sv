// Part selection of Agadez-TM SP, the derivative: single-port node and bucket memories.
// The design file picks this file or the base part's, never both.
package agadez_part;

  // the node and bucket memories (u_nod0_ram, u_nod1_ram, u_bkt_ram) on single-port macros, each
  // taking the two logical ports of the two-port wrapper by phase (ram_sp)
  localparam bit SINGLE_PORT_RAMS = 1'b1;

  // the ID register, "AGZU" (Agadez-TM SP 1.2)
  localparam logic [31:0] ID_VALUE = 32'h41475A55;

endpackage
