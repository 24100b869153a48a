rtl/zrop_pkg.sv
rtl/lib/zrop_clock_gate.sv
tb/models/ICGx1_ASAP7_75t_R.sv
rtl/spine/zrop_front_pkg.sv
rtl/spine/zrop_front_plan.sv
rtl/spine/zrop_front_queue.sv
rtl/spine/zrop_front_hold.sv
rtl/spine/zrop_front_reads.sv
rtl/spine/zrop_front_steps.sv
rtl/spine/zrop_front_beats.sv
rtl/spine/zrop_decoder.sv
rtl/spine/zrop_front_issue.sv
rtl/spine/zrop_engine_front.sv
tests/front/zrop_front_tb.sv
