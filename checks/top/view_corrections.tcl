# VIEW CORRECTIONS
# The corrections of the integration notes, section Top-level timing, in ps, per corner, port group
# and check. Each is the most by which the views were seen to give more slack than the routed block
# (runs r24 and r25, both steppings of release 1.1's RTL; run r35, the first stepping of RTL
# cab746f; and run r37, its second stepping before the load split stage; each measured by
# make top-timing without corrections), rounded up, plus 3 ps.
# They hold for those two steppings only. Any other stepping's corrections are measured on its own
# database by make top-timing.
set corrected_steppings {cygnus_ser cygnus_ser_eco}
set corrections {
  SS {
    m_axi {in {setup 41 hold 30} out {setup 29 hold 57}}
    job_cpl {in {setup 41 hold 32} out {setup 42 hold 60}}
    reg {in {setup 31 hold 10} out {setup 10 hold 33}}
    scan {in {setup 37 hold 29} out {setup 37 hold 60}}
    scan_cfg {in {setup 13 hold 13} out {setup 11 hold 36}}
  }
  FF {
    m_axi {in {setup 27 hold 20} out {setup 19 hold 33}}
    job_cpl {in {setup 26 hold 21} out {setup 28 hold 35}}
    reg {in {setup 19 hold 8} out {setup 8 hold 19}}
    scan {in {setup 20 hold 20} out {setup 24 hold 35}}
    scan_cfg {in {setup 9 hold 9} out {setup 8 hold 20}}
  }
}
