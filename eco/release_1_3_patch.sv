// Release 1.3 at the register boundary of the routed 1.2 top: REVISION on the
// read data. The next state of cfg_rdata[0], [1] and [8] gains the term
// "read accepted at 0x0009". Two released nets already hold most of that
// term; eco/release_1_3.bind names them and the proof of the product.
module release_1_3_patch (
  input  logic       reuse_a,
  input  logic       reuse_b,
  input  logic       address_1,
  input  logic       address_2,
  input  logic       address_3,
  input  logic [2:0] rdata_next,
  output logic [2:0] rdata_next_revision
);

  logic read_revision;

  assign read_revision = reuse_a & reuse_b & ~address_1 & ~address_2 & address_3;

  // REVISION 0x00000103: bits 8, 1 and 0
  assign rdata_next_revision = rdata_next | {3{read_revision}};

endmodule
