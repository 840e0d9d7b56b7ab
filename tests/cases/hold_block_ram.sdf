(DELAYFILE
  (SDFVERSION "3.0")
  (DESIGN "top")
  (TIMESCALE 1ps)
  (CELL
    (CELLTYPE "top")
    (INSTANCE )
    (DELAY
      (ABSOLUTE
        (INTERCONNECT clock_buffer/CLKO launch/CLK (0:0:0) (0:0:0))
        (INTERCONNECT clock_buffer/CLKO capture/CLK (0:0:0) (0:0:0))
        (INTERCONNECT clock_buffer/CLKO memory/CLKB (0:0:0) (0:0:0))
        (INTERCONNECT launch/Q capture/DI (50:50:50) (50:50:50))
        (INTERCONNECT launch/Q memory/WEB (0:0:0) (0:0:0))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE launch)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (300:330:360) (300:330:360))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (240:254:268))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE capture)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (300:330:360) (300:330:360))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (240:254:268))
    )
  )
  (CELL
    (CELLTYPE "DP16KD")
    (INSTANCE memory)
    (TIMINGCHECK
      (SETUPHOLD (posedge WEB) (posedge CLKB) (0:0:0) (357:357:357))
      (SETUPHOLD (negedge WEB) (posedge CLKB) (0:0:0) (357:357:357))
    )
  )
)
