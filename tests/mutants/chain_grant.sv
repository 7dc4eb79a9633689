// -----------------------------------------------------------------------------
// chain_grant.sv : the chain grants a drain only on request
// -----------------------------------------------------------------------------
module chain_grant (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  fiber_id,
  input  logic        ichn_up_credit,
  input  logic [15:0] ichn_dn_data,
  input  logic        ichn_dn_valid,
  input  logic [35:0] ochn_up_data,
  input  logic        ochn_up_valid,
  input  logic        ochn_dn_credit,
  input  logic        drain_request,
  input  logic        drain_flit_valid,
  input  logic [35:0] drain_flit
);

  logic        drain_grant;
  logic [35:0] ichn_up_data;
  logic        ichn_up_valid;
  logic        ichn_dn_credit;
  logic        ochn_up_credit;
  logic [15:0] ochn_dn_data;
  logic        ochn_dn_valid;
  logic        write_valid;
  logic [10:0] write_address;
  logic [15:0] write_data;
  logic        drain_command;

  fiber_chain u_chain (
    .clk              (clk),
    .rst_n            (rst_n),
    .fiber_id         (fiber_id),
    .ichn_up_data     (ichn_up_data),
    .ichn_up_valid    (ichn_up_valid),
    .ichn_up_credit   (ichn_up_credit),
    .ichn_dn_data     (ichn_dn_data),
    .ichn_dn_valid    (ichn_dn_valid),
    .ichn_dn_credit   (ichn_dn_credit),
    .ochn_up_data     (ochn_up_data),
    .ochn_up_valid    (ochn_up_valid),
    .ochn_up_credit   (ochn_up_credit),
    .ochn_dn_data     (ochn_dn_data),
    .ochn_dn_valid    (ochn_dn_valid),
    .ochn_dn_credit   (ochn_dn_credit),
    .drain_request    (drain_request),
    .drain_grant      (drain_grant),
    .drain_flit_valid (drain_flit_valid),
    .drain_flit       (drain_flit),
    .write_valid      (write_valid),
    .write_address    (write_address),
    .write_data       (write_data),
    .drain_command    (drain_command)
  );

  always_comb begin
    grant_needs_request: assert (!drain_grant || drain_request);
  end

endmodule
