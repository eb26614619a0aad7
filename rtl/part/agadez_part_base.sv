// Part selection of Agadez-TM, the base part: two-port node and bucket memories.
// The design file picks this file or the derivative's, never both.
package agadez_part;

  // the node and bucket memories (u_nod0_ram, u_nod1_ram, u_bkt_ram) on two-port macros
  localparam bit SINGLE_PORT_RAMS = 1'b0;

  // the ID register, "AGZ5" (release 1.4)
  localparam logic [31:0] ID_VALUE = 32'h41475A35;

endpackage
