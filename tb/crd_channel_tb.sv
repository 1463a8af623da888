`timescale 1ns/1ps

module crd_channel_tb;

  // The top ties off the north lanes of channel 0, so its bench can never send a beat
  // into them. Every run therefore also drives a fifth channel at its own ports, which
  // the mutants of the channel reach as well.
  crd_tb top_bench ();
  crd_tb_channel channel_bench ();

endmodule
