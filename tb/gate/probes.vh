  // PROBES OF THE TOP-LEVEL BENCH
  // The bench finds these signals by their RTL names. Synthesis merged them
  // into other nets or renamed their scopes, so they are rebuilt here from
  // the nets it kept, and they drive nothing in the design. The aligner tap
  // is bits 22:16 of the voted aligner state. The capture words are the
  // slice nets that feed each elastic FIFO.
  wire rst_trigger = (~\trigger_reset.state_a [1] & ~\trigger_reset.state_b [1])
                   | (~\trigger_reset.state_a [1] & ~\trigger_reset.state_c [1])
                   | (~\trigger_reset.state_b [1] & ~\trigger_reset.state_c [1]);

  gate_probe_reset left_reset (.state_a(\left_reset.state_a ), .state_b(\left_reset.state_b ), .state_c(\left_reset.state_c ));
  gate_probe_reset right_reset (.state_a(\right_reset.state_a ), .state_b(\right_reset.state_b ), .state_c(\right_reset.state_c ));
  gate_probe_reset core_reset (.state_a(\core_reset.state_a ), .state_b(\core_reset.state_b ), .state_c(\core_reset.state_c ));
  gate_probe_reset out_reset (.state_a(\out_reset.state_a ), .state_b(\out_reset.state_b ), .state_c(\out_reset.state_c ));
  gate_probe_reset trigger_reset (.state_a(\trigger_reset.state_a ), .state_b(\trigger_reset.state_b ), .state_c(\trigger_reset.state_c ));

  gate_probe_core core (
    .cmd_toggle(\core.cmd_toggle ),
    .cmd_valid((\core.command_receiver.state_a [0] & \core.command_receiver.state_b [0])
               | (\core.command_receiver.state_a [0] & \core.command_receiver.state_c [0])
               | (\core.command_receiver.state_b [0] & \core.command_receiver.state_c [0])),
    .taps_a({\core.lanes[15].slice.align.voter.a [22:16],
                 \core.lanes[14].slice.align.voter.a [22:16],
                 \core.lanes[13].slice.align.voter.a [22:16],
                 \core.lanes[12].slice.align.voter.a [22:16],
                 \core.lanes[11].slice.align.voter.a [22:16],
                 \core.lanes[10].slice.align.voter.a [22:16],
                 \core.lanes[9].slice.align.voter.a [22:16],
                 \core.lanes[8].slice.align.voter.a [22:16],
                 \core.lanes[7].slice.align.voter.a [22:16],
                 \core.lanes[6].slice.align.voter.a [22:16],
                 \core.lanes[5].slice.align.voter.a [22:16],
                 \core.lanes[4].slice.align.voter.a [22:16],
                 \core.lanes[3].slice.align.voter.a [22:16],
                 \core.lanes[2].slice.align.voter.a [22:16],
                 \core.lanes[1].slice.align.voter.a [22:16],
                 \core.lanes[0].slice.align.voter.a [22:16]}),
    .taps_b({\core.lanes[15].slice.align.voter.b [22:16],
                 \core.lanes[14].slice.align.voter.b [22:16],
                 \core.lanes[13].slice.align.voter.b [22:16],
                 \core.lanes[12].slice.align.voter.b [22:16],
                 \core.lanes[11].slice.align.voter.b [22:16],
                 \core.lanes[10].slice.align.voter.b [22:16],
                 \core.lanes[9].slice.align.voter.b [22:16],
                 \core.lanes[8].slice.align.voter.b [22:16],
                 \core.lanes[7].slice.align.voter.b [22:16],
                 \core.lanes[6].slice.align.voter.b [22:16],
                 \core.lanes[5].slice.align.voter.b [22:16],
                 \core.lanes[4].slice.align.voter.b [22:16],
                 \core.lanes[3].slice.align.voter.b [22:16],
                 \core.lanes[2].slice.align.voter.b [22:16],
                 \core.lanes[1].slice.align.voter.b [22:16],
                 \core.lanes[0].slice.align.voter.b [22:16]}),
    .taps_c({\core.lanes[15].slice.align.voter.c [22:16],
                 \core.lanes[14].slice.align.voter.c [22:16],
                 \core.lanes[13].slice.align.voter.c [22:16],
                 \core.lanes[12].slice.align.voter.c [22:16],
                 \core.lanes[11].slice.align.voter.c [22:16],
                 \core.lanes[10].slice.align.voter.c [22:16],
                 \core.lanes[9].slice.align.voter.c [22:16],
                 \core.lanes[8].slice.align.voter.c [22:16],
                 \core.lanes[7].slice.align.voter.c [22:16],
                 \core.lanes[6].slice.align.voter.c [22:16],
                 \core.lanes[5].slice.align.voter.c [22:16],
                 \core.lanes[4].slice.align.voter.c [22:16],
                 \core.lanes[3].slice.align.voter.c [22:16],
                 \core.lanes[2].slice.align.voter.c [22:16],
                 \core.lanes[1].slice.align.voter.c [22:16],
                 \core.lanes[0].slice.align.voter.c [22:16]}),
    .wr_en({\core.lanes[15].slice.wr_en ,
                 \core.lanes[14].slice.wr_en ,
                 \core.lanes[13].slice.wr_en ,
                 \core.lanes[12].slice.wr_en ,
                 \core.lanes[11].slice.wr_en ,
                 \core.lanes[10].slice.wr_en ,
                 \core.lanes[9].slice.wr_en ,
                 \core.lanes[8].slice.wr_en ,
                 \core.lanes[7].slice.wr_en ,
                 \core.lanes[6].slice.wr_en ,
                 \core.lanes[5].slice.wr_en ,
                 \core.lanes[4].slice.wr_en ,
                 \core.lanes[3].slice.wr_en ,
                 \core.lanes[2].slice.wr_en ,
                 \core.lanes[1].slice.wr_en ,
                 \core.lanes[0].slice.wr_en }),
    .wr_words({\core.lanes[15].slice.wr_word ,
                 \core.lanes[14].slice.wr_word ,
                 \core.lanes[13].slice.wr_word ,
                 \core.lanes[12].slice.wr_word ,
                 \core.lanes[11].slice.wr_word ,
                 \core.lanes[10].slice.wr_word ,
                 \core.lanes[9].slice.wr_word ,
                 \core.lanes[8].slice.wr_word ,
                 \core.lanes[7].slice.wr_word ,
                 \core.lanes[6].slice.wr_word ,
                 \core.lanes[5].slice.wr_word ,
                 \core.lanes[4].slice.wr_word ,
                 \core.lanes[3].slice.wr_word ,
                 \core.lanes[2].slice.wr_word ,
                 \core.lanes[1].slice.wr_word ,
                 \core.lanes[0].slice.wr_word })
  );
