// Checks of the CORDIC busy proof, read into the track_host_ack harness in place of its
// own checks when CORDIC_BUSY is set. There u_mutant is ulr_track with its CORDIC replaced
// by the copy whose busy keeps its value through rst_n.

  // STATE SLICES
  // Bit ranges of the state probes in the order of track_state.ys.
  localparam int JobLow      = 147;  // job, 4 bits
  localparam int UserLow     = 156;  // user, 6 bits
  localparam int CordicLow   = 729;  // x, y, z, step, busy, shifted from here, 94 bits
  localparam int ShiftedBit  = 822;
  localparam int ShiftLow    = 823;  // x_shift and y_shift, 64 bits
  localparam int DoneBit     = 887;
  localparam int StateHigh   = 895;

  // Job states UpdateWait to UpdateAngle, the ones from a CORDIC start to its done.
  localparam logic [3:0] UpdateWait  = 4'd8;
  localparam logic [3:0] UpdateAngle = 4'd11;

  logic [3:0] job;
  logic       job_started;  // the job has started the CORDIC and not yet taken its done

  assign job         = original_state[JobLow+:4];
  assign job_started = (job >= UpdateWait) && (job <= UpdateAngle);

  // OUTPUTS AND STATE
  // The units differ only inside the CORDIC. From the start that moves the job to
  // UpdateWait until the job leaves UpdateAngle, the only state that reads done and the
  // angle, the two CORDICs are equal but for x_shift and y_shift, which a start leaves as
  // they are and each step's shift cycle writes before its add reads them. Outside that
  // span the mutant's CORDIC may go on with a run that a reset cut, so its done differs
  // only while the job is not UpdateAngle. Each of these is asserted, none assumed, so a
  // wrong slice can make the proof fail but not pass.
  always @(*) begin
    if (step_seen) begin
      assert (mutant_outputs == original_outputs);
`ifndef CORDIC_BUSY_OUTPUTS
      assert (mutant_state[CordicLow-1:0] == original_state[CordicLow-1:0]);
      assert (mutant_state[StateHigh:DoneBit+1] == original_state[StateHigh:DoneBit+1]);
      if (job_started) begin
        assert (mutant_state[ShiftedBit:CordicLow] == original_state[ShiftedBit:CordicLow]);
        assert (mutant_state[DoneBit] == original_state[DoneBit]);
        if (original_state[ShiftedBit]) begin
          assert (mutant_state[DoneBit-1:ShiftLow] == original_state[DoneBit-1:ShiftLow]);
        end
      end
      // the job's user stays below 48, which the induction needs since repetition_next
      // takes the array's read at that user
      assert (original_state[UserLow+:6] < 6'd48);
`endif
    end
  end

`ifdef CORDIC_BUSY_OUTPUTS
  // DIRECTED INPUTS
  // The outputs-only check is bounded and must fail. Only rst_n, est_valid, clear_en,
  // init_done and cell_row stay free, so that the solver searches few sequences: with the
  // estimate and the memory's words at zero, x and y stay zero in both CORDICs. Fewer
  // sequences can only hide a failure, never make one.
  always @(*) begin
    assume (!reg_req && !sweep_req && !seq_req);
    assume (clear_addr == '0 && est_user == '0 && est_re == '0 && est_im == '0 && ram_rdata == '0);
  end
`endif

`ifdef CORDIC_BUSY_COVER
  // STRAY RUN
  // The mutant's CORDIC gives a done of its own, from a run that a reset did not stop,
  // so the units do differ inside.
  always @(*) begin
    if (step_seen) begin
      cover (mutant_state[DoneBit] && !original_state[DoneBit]);
    end
  end
`endif
