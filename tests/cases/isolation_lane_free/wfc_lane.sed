s/\.enable      (evt_begin | (lane_enable & pipeline_busy)),/.enable      (evt_begin | pipeline_busy),/
