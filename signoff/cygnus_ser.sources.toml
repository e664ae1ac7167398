# Written by flow/scripts/power_sources.tcl from the final database.
[power.sources]
VDD = [["M7", 1.672, 21.600], ["M7", 1.672, 64.800], ["M7", 1.672, 108.000], ["M7", 1.672, 151.200], ["M7", 23.272, 21.600], ["M7", 23.272, 64.800], ["M7", 23.272, 108.000], ["M7", 23.272, 151.200], ["M7", 44.872, 21.600], ["M7", 44.872, 64.800], ["M7", 44.872, 108.000], ["M7", 44.872, 151.200], ["M7", 66.472, 21.600], ["M7", 66.472, 64.800], ["M7", 66.472, 108.000], ["M7", 66.472, 151.200], ["M7", 88.072, 21.600], ["M7", 88.072, 64.800], ["M7", 88.072, 108.000], ["M7", 88.072, 151.200], ["M7", 109.672, 21.600], ["M7", 109.672, 64.800], ["M7", 109.672, 108.000], ["M7", 109.672, 151.200], ["M7", 131.272, 21.600], ["M7", 131.272, 64.800], ["M7", 131.272, 108.000], ["M7", 131.272, 151.200], ["M7", 152.872, 21.600], ["M7", 152.872, 64.800], ["M7", 152.872, 108.000], ["M7", 152.872, 151.200], ["M7", 174.472, 21.600], ["M7", 174.472, 64.800], ["M7", 174.472, 108.000], ["M7", 174.472, 151.200], ["M7", 196.072, 21.600], ["M7", 196.072, 64.800], ["M7", 196.072, 108.000], ["M7", 196.072, 151.200], ["M7", 217.672, 21.600], ["M7", 217.672, 64.800], ["M7", 217.672, 108.000], ["M7", 217.672, 151.200], ["M7", 239.272, 21.600], ["M7", 239.272, 64.800], ["M7", 239.272, 108.000], ["M7", 239.272, 151.200]]
VSS = [["M7", 1.000, 43.200], ["M7", 1.000, 86.400], ["M7", 1.000, 129.600], ["M7", 22.600, 43.200], ["M7", 22.600, 86.400], ["M7", 22.600, 129.600], ["M7", 44.200, 43.200], ["M7", 44.200, 86.400], ["M7", 44.200, 129.600], ["M7", 65.800, 43.200], ["M7", 65.800, 86.400], ["M7", 65.800, 129.600], ["M7", 87.400, 43.200], ["M7", 87.400, 86.400], ["M7", 87.400, 129.600], ["M7", 109.000, 43.200], ["M7", 109.000, 86.400], ["M7", 109.000, 129.600], ["M7", 130.600, 43.200], ["M7", 130.600, 86.400], ["M7", 130.600, 129.600], ["M7", 152.200, 43.200], ["M7", 152.200, 86.400], ["M7", 152.200, 129.600], ["M7", 173.800, 43.200], ["M7", 173.800, 86.400], ["M7", 173.800, 129.600], ["M7", 195.400, 43.200], ["M7", 195.400, 86.400], ["M7", 195.400, 129.600], ["M7", 217.000, 43.200], ["M7", 217.000, 86.400], ["M7", 217.000, 129.600], ["M7", 238.600, 43.200], ["M7", 238.600, 86.400], ["M7", 238.600, 129.600]]
