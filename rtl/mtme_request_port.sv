// Window request port

module mtme_request_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hop_valid,
  input  logic [47:0] hop_data,
  output logic        hop_taken,
  input  logic        admit_valid,
  input  logic [47:0] admit_data,
  output logic        admit_taken,
  output logic        blocked,
  output logic        request_loaded,
  output logic [1:0]  request_buffer,
  output logic [47:0] win_req_data,
  output logic        win_req_valid,
  input  logic        win_req_ready
);

  logic load;

  // Load an empty or draining register
  assign load = !win_req_valid || win_req_ready;
  assign blocked = !load;

  // Serve hop requests ahead of admissions, because only hop requests count toward turnaround
  assign hop_taken = load && hop_valid;
  assign admit_taken = load && !hop_valid && admit_valid;
  assign request_loaded = hop_taken || admit_taken;
  assign request_buffer = hop_valid ? hop_data[36:35] : admit_data[36:35];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_req_valid <= 1'b0;
    end else if (load) begin
      win_req_valid <= hop_valid || admit_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (hop_taken) begin
      win_req_data <= hop_data;
    end else if (admit_taken) begin
      win_req_data <= admit_data;
    end
  end

endmodule
