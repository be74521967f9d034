// Slice step fault

module step_fault
  import acq_tb_pkg::*;
();

  // Put one slice out of step as the test asks, then hand back
  initial begin
    forever begin
      wait (step_fault != FAULT_NONE);
      case (step_fault)
        FAULT_LOST_ARM: begin
          note("fault: ctl_arm of slice 2 held low");
          force polecat_acq_tb.dut.u_slice_2.ctl_arm = 1'b0;
          wait (step_fault == FAULT_NONE);
          release polecat_acq_tb.dut.u_slice_2.ctl_arm;
        end
        FAULT_HALT: begin
          @(posedge polecat_acq_tb.pins.clk_sample);
          note("fault: ctl_halt of slice 1 pulsed");
          force polecat_acq_tb.dut.u_slice_1.ctl_halt = 1'b1;
          @(posedge polecat_acq_tb.pins.clk_sample);
          release polecat_acq_tb.dut.u_slice_1.ctl_halt;
          step_fault = FAULT_NONE;
        end
        default: begin
          fail($sformatf("unknown step fault %0d", step_fault));
          step_fault = FAULT_NONE;
        end
      endcase
      step_faults_done++;
    end
  end

endmodule

bind polecat_acq_tb step_fault u_step_fault ();
