run,commit,line_count,stage,cells,wns_ps,tns_ps,hold_ps,overflow,drc,std_cell_area_um2,note
r01,uncommitted,4,synthesis,94330,,,,,,11130,first full synthesis; fetch unit held 7569 flops
r02,uncommitted,4,detailed placement,63262,-186.5,-5686.5,-6.0,,,,fetch reduced; worst path header bank select to walker.first over a long wire
r03,4b044d3,4,detailed placement,63757,-21.0,-376.1,-4.2,,,9249,walker and fetch paths shortened
r04,0064d47,2,synthesis,60153,,,,,,,LINE_COUNT trial; scalar figure 641
r05,0064d47,3,bench,,,,,,,,LINE_COUNT trial; scalar figure 942
r06,4b044d3,4,bench,,,,,,,,workload figures 955 / 25922 / 25994 before the throughput fix
r07,0064d47,4,bench,,,,,,,,workload figures 955 / 30853 / 31348 after the throughput fix
r08,cbf6c52,4,detailed placement,64977,-22.7,-105.2,-3.7,,,9420,third write-data entry in the ring; worst paths m_axi_rready and the header bank select
r09,8dabe8b with headers moved,4,detailed placement,64977,-169.2,-345.2,-4.6,,,9420,header pair moved west of the south gap; descriptor bank select to walker.d_bad got worse; floorplan change reverted
