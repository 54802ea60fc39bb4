// ------------------------------------------------------------------
// plcr_hazard_unit.sv  Same-subscriber compare at meter issue
// ------------------------------------------------------------------
module plcr_hazard_unit (
  input  logic             issue_read,
  input  logic             issue_write,
  input  logic [11:0]      issue_subscriber,
  input  logic [7:0]       issue_profile,
  input  logic [3:0]       older_meter,
  input  logic [3:0][11:0] older_subscriber,
  input  logic [3:0]       older_profile_known,
  input  logic [3:0][7:0]  older_profile,
  output logic [3:0]       forward,
  output logic             profile_forward,
  output logic [7:0]       forward_profile
);

  logic [3:0] match;
  logic [3:0] youngest;
  logic       known;
  logic [7:0] known_profile;

  // Subscriber compare
  // Entry i is the operation issued 2*(i+1) cycles earlier, which has not
  // yet written its word back when the new operation reads.
  for (genvar i = 0; i < 4; i++) begin : g_match
    assign match[i] = older_meter[i] && older_subscriber[i] == issue_subscriber;
  end

  // Youngest older match
  assign youngest[0] = match[0];
  assign youngest[1] = match[1] && !match[0];
  assign youngest[2] = match[2] && !match[1] && !match[0];
  assign youngest[3] = match[3] && !match[2] && !match[1] && !match[0];

  assign forward = issue_read ? youngest : 4'b0000;

  // Profile index of the youngest match
  // The two oldest entries carry their resolved index. The two youngest
  // carry one only for a register write or a forwarded index, otherwise
  // their index equals the one the new operation reads.
  always_comb begin
    known_profile = 8'd0;
    for (int i = 0; i < 4; i++) begin
      known_profile = known_profile | ({8{youngest[i]}} & older_profile[i]);
    end
  end

  assign known = |(youngest & older_profile_known);

  assign profile_forward = issue_write || (issue_read && known);
  assign forward_profile = issue_write ? issue_profile : known_profile;

endmodule
