# Written by flow/scripts/power_sources.tcl from the final database.
[power.sources]
VDD = [["M7", 2.556, 21.600], ["M7", 2.556, 64.800], ["M7", 2.556, 108.000], ["M7", 2.556, 151.200], ["M7", 4.716, 21.600], ["M7", 4.716, 64.800], ["M7", 4.716, 108.000], ["M7", 4.716, 151.200], ["M7", 6.876, 21.600], ["M7", 6.876, 64.800], ["M7", 6.876, 108.000], ["M7", 6.876, 151.200], ["M7", 9.036, 21.600], ["M7", 9.036, 64.800], ["M7", 9.036, 108.000], ["M7", 9.036, 151.200], ["M7", 11.196, 21.600], ["M7", 11.196, 64.800], ["M7", 11.196, 108.000], ["M7", 11.196, 151.200], ["M7", 13.356, 21.600], ["M7", 13.356, 64.800], ["M7", 13.356, 108.000], ["M7", 13.356, 151.200], ["M7", 15.516, 21.600], ["M7", 15.516, 64.800], ["M7", 15.516, 108.000], ["M7", 15.516, 151.200], ["M7", 17.676, 21.600], ["M7", 17.676, 64.800], ["M7", 17.676, 108.000], ["M7", 17.676, 151.200], ["M7", 19.836, 21.600], ["M7", 19.836, 64.800], ["M7", 19.836, 108.000], ["M7", 19.836, 151.200], ["M7", 21.996, 21.600], ["M7", 21.996, 64.800], ["M7", 21.996, 108.000], ["M7", 21.996, 151.200], ["M7", 24.156, 21.600], ["M7", 24.156, 64.800], ["M7", 24.156, 108.000], ["M7", 24.156, 151.200], ["M7", 26.316, 21.600], ["M7", 26.316, 64.800], ["M7", 26.316, 108.000], ["M7", 26.316, 151.200], ["M7", 28.476, 21.600], ["M7", 28.476, 64.800], ["M7", 28.476, 108.000], ["M7", 28.476, 151.200], ["M7", 30.636, 21.600], ["M7", 30.636, 64.800], ["M7", 30.636, 108.000], ["M7", 30.636, 151.200], ["M7", 32.796, 21.600], ["M7", 32.796, 64.800], ["M7", 32.796, 108.000], ["M7", 32.796, 151.200], ["M7", 34.956, 21.600], ["M7", 34.956, 64.800], ["M7", 34.956, 108.000], ["M7", 34.956, 151.200], ["M7", 37.116, 21.600], ["M7", 37.116, 64.800], ["M7", 37.116, 108.000], ["M7", 37.116, 151.200], ["M7", 39.276, 21.600], ["M7", 39.276, 64.800], ["M7", 39.276, 108.000], ["M7", 39.276, 151.200], ["M7", 41.436, 21.600], ["M7", 41.436, 64.800], ["M7", 41.436, 108.000], ["M7", 41.436, 151.200], ["M7", 43.596, 21.600], ["M7", 43.596, 64.800], ["M7", 43.596, 108.000], ["M7", 43.596, 151.200], ["M7", 45.756, 21.600], ["M7", 45.756, 64.800], ["M7", 45.756, 108.000], ["M7", 45.756, 151.200], ["M7", 47.916, 21.600], ["M7", 47.916, 64.800], ["M7", 47.916, 108.000], ["M7", 47.916, 151.200], ["M7", 50.076, 21.600], ["M7", 50.076, 64.800], ["M7", 50.076, 108.000], ["M7", 50.076, 151.200], ["M7", 52.236, 21.600], ["M7", 52.236, 64.800], ["M7", 52.236, 108.000], ["M7", 52.236, 151.200], ["M7", 54.396, 21.600], ["M7", 54.396, 64.800], ["M7", 54.396, 108.000], ["M7", 54.396, 151.200], ["M7", 56.556, 21.600], ["M7", 56.556, 64.800], ["M7", 56.556, 108.000], ["M7", 56.556, 151.200], ["M7", 58.716, 21.600], ["M7", 58.716, 64.800], ["M7", 58.716, 108.000], ["M7", 58.716, 151.200], ["M7", 60.876, 21.600], ["M7", 60.876, 64.800], ["M7", 60.876, 108.000], ["M7", 60.876, 151.200], ["M7", 63.036, 21.600], ["M7", 63.036, 64.800], ["M7", 63.036, 108.000], ["M7", 63.036, 151.200], ["M7", 65.196, 21.600], ["M7", 65.196, 64.800], ["M7", 65.196, 108.000], ["M7", 65.196, 151.200], ["M7", 67.356, 21.600], ["M7", 67.356, 64.800], ["M7", 67.356, 108.000], ["M7", 67.356, 151.200], ["M7", 69.516, 21.600], ["M7", 69.516, 64.800], ["M7", 69.516, 108.000], ["M7", 69.516, 151.200], ["M7", 71.676, 21.600], ["M7", 71.676, 64.800], ["M7", 71.676, 108.000], ["M7", 71.676, 151.200], ["M7", 73.836, 21.600], ["M7", 73.836, 64.800], ["M7", 73.836, 108.000], ["M7", 73.836, 151.200], ["M7", 75.996, 21.600], ["M7", 75.996, 64.800], ["M7", 75.996, 108.000], ["M7", 75.996, 151.200], ["M7", 78.156, 21.600], ["M7", 78.156, 64.800], ["M7", 78.156, 108.000], ["M7", 78.156, 151.200], ["M7", 80.316, 21.600], ["M7", 80.316, 64.800], ["M7", 80.316, 108.000], ["M7", 80.316, 151.200], ["M7", 82.476, 21.600], ["M7", 82.476, 64.800], ["M7", 82.476, 108.000], ["M7", 82.476, 151.200], ["M7", 84.636, 21.600], ["M7", 84.636, 64.800], ["M7", 84.636, 108.000], ["M7", 84.636, 151.200], ["M7", 86.796, 21.600], ["M7", 86.796, 64.800], ["M7", 86.796, 108.000], ["M7", 86.796, 151.200], ["M7", 88.956, 21.600], ["M7", 88.956, 64.800], ["M7", 88.956, 108.000], ["M7", 88.956, 151.200], ["M7", 91.116, 21.600], ["M7", 91.116, 64.800], ["M7", 91.116, 108.000], ["M7", 91.116, 151.200], ["M7", 93.276, 21.600], ["M7", 93.276, 64.800], ["M7", 93.276, 108.000], ["M7", 93.276, 151.200], ["M7", 95.436, 21.600], ["M7", 95.436, 64.800], ["M7", 95.436, 108.000], ["M7", 95.436, 151.200], ["M7", 97.596, 21.600], ["M7", 97.596, 64.800], ["M7", 97.596, 108.000], ["M7", 97.596, 151.200], ["M7", 99.756, 21.600], ["M7", 99.756, 64.800], ["M7", 99.756, 108.000], ["M7", 99.756, 151.200], ["M7", 101.916, 21.600], ["M7", 101.916, 64.800], ["M7", 101.916, 108.000], ["M7", 101.916, 151.200], ["M7", 104.076, 21.600], ["M7", 104.076, 64.800], ["M7", 104.076, 108.000], ["M7", 104.076, 151.200], ["M7", 106.236, 21.600], ["M7", 106.236, 64.800], ["M7", 106.236, 108.000], ["M7", 106.236, 151.200], ["M7", 108.396, 21.600], ["M7", 108.396, 64.800], ["M7", 108.396, 108.000], ["M7", 108.396, 151.200], ["M7", 110.556, 21.600], ["M7", 110.556, 64.800], ["M7", 110.556, 108.000], ["M7", 110.556, 151.200], ["M7", 112.716, 21.600], ["M7", 112.716, 64.800], ["M7", 112.716, 108.000], ["M7", 112.716, 151.200], ["M7", 114.876, 21.600], ["M7", 114.876, 64.800], ["M7", 114.876, 108.000], ["M7", 114.876, 151.200], ["M7", 117.036, 21.600], ["M7", 117.036, 64.800], ["M7", 117.036, 108.000], ["M7", 117.036, 151.200], ["M7", 119.196, 21.600], ["M7", 119.196, 64.800], ["M7", 119.196, 108.000], ["M7", 119.196, 151.200], ["M7", 121.356, 21.600], ["M7", 121.356, 64.800], ["M7", 121.356, 108.000], ["M7", 121.356, 151.200], ["M7", 123.516, 21.600], ["M7", 123.516, 64.800], ["M7", 123.516, 108.000], ["M7", 123.516, 151.200], ["M7", 125.676, 21.600], ["M7", 125.676, 64.800], ["M7", 125.676, 108.000], ["M7", 125.676, 151.200], ["M7", 127.836, 21.600], ["M7", 127.836, 64.800], ["M7", 127.836, 108.000], ["M7", 127.836, 151.200], ["M7", 129.996, 21.600], ["M7", 129.996, 64.800], ["M7", 129.996, 108.000], ["M7", 129.996, 151.200], ["M7", 132.156, 21.600], ["M7", 132.156, 64.800], ["M7", 132.156, 108.000], ["M7", 132.156, 151.200], ["M7", 134.316, 21.600], ["M7", 134.316, 64.800], ["M7", 134.316, 108.000], ["M7", 134.316, 151.200], ["M7", 136.476, 21.600], ["M7", 136.476, 64.800], ["M7", 136.476, 108.000], ["M7", 136.476, 151.200], ["M7", 138.636, 21.600], ["M7", 138.636, 64.800], ["M7", 138.636, 108.000], ["M7", 138.636, 151.200], ["M7", 140.796, 21.600], ["M7", 140.796, 64.800], ["M7", 140.796, 108.000], ["M7", 140.796, 151.200], ["M7", 142.956, 21.600], ["M7", 142.956, 64.800], ["M7", 142.956, 108.000], ["M7", 142.956, 151.200], ["M7", 145.116, 21.600], ["M7", 145.116, 64.800], ["M7", 145.116, 108.000], ["M7", 145.116, 151.200], ["M7", 147.276, 21.600], ["M7", 147.276, 64.800], ["M7", 147.276, 108.000], ["M7", 147.276, 151.200], ["M7", 149.436, 21.600], ["M7", 149.436, 64.800], ["M7", 149.436, 108.000], ["M7", 149.436, 151.200], ["M7", 151.596, 21.600], ["M7", 151.596, 64.800], ["M7", 151.596, 108.000], ["M7", 151.596, 151.200], ["M7", 153.756, 21.600], ["M7", 153.756, 64.800], ["M7", 153.756, 108.000], ["M7", 153.756, 151.200], ["M7", 155.916, 21.600], ["M7", 155.916, 64.800], ["M7", 155.916, 108.000], ["M7", 155.916, 151.200], ["M7", 158.076, 21.600], ["M7", 158.076, 64.800], ["M7", 158.076, 108.000], ["M7", 158.076, 151.200], ["M7", 160.236, 21.600], ["M7", 160.236, 64.800], ["M7", 160.236, 108.000], ["M7", 160.236, 151.200], ["M7", 162.396, 21.600], ["M7", 162.396, 64.800], ["M7", 162.396, 108.000], ["M7", 162.396, 151.200], ["M7", 164.556, 21.600], ["M7", 164.556, 64.800], ["M7", 164.556, 108.000], ["M7", 164.556, 151.200], ["M7", 166.716, 21.600], ["M7", 166.716, 64.800], ["M7", 166.716, 108.000], ["M7", 166.716, 151.200], ["M7", 168.876, 21.600], ["M7", 168.876, 64.800], ["M7", 168.876, 108.000], ["M7", 168.876, 151.200], ["M7", 171.036, 21.600], ["M7", 171.036, 64.800], ["M7", 171.036, 108.000], ["M7", 171.036, 151.200], ["M7", 173.196, 21.600], ["M7", 173.196, 64.800], ["M7", 173.196, 108.000], ["M7", 173.196, 151.200], ["M7", 175.356, 21.600], ["M7", 175.356, 64.800], ["M7", 175.356, 108.000], ["M7", 175.356, 151.200], ["M7", 177.516, 21.600], ["M7", 177.516, 64.800], ["M7", 177.516, 108.000], ["M7", 177.516, 151.200], ["M7", 179.676, 21.600], ["M7", 179.676, 64.800], ["M7", 179.676, 108.000], ["M7", 179.676, 151.200], ["M7", 181.836, 21.600], ["M7", 181.836, 64.800], ["M7", 181.836, 108.000], ["M7", 181.836, 151.200], ["M7", 183.996, 21.600], ["M7", 183.996, 64.800], ["M7", 183.996, 108.000], ["M7", 183.996, 151.200], ["M7", 186.156, 21.600], ["M7", 186.156, 64.800], ["M7", 186.156, 108.000], ["M7", 186.156, 151.200], ["M7", 188.316, 21.600], ["M7", 188.316, 64.800], ["M7", 188.316, 108.000], ["M7", 188.316, 151.200], ["M7", 190.476, 21.600], ["M7", 190.476, 64.800], ["M7", 190.476, 108.000], ["M7", 190.476, 151.200], ["M7", 192.636, 21.600], ["M7", 192.636, 64.800], ["M7", 192.636, 108.000], ["M7", 192.636, 151.200], ["M7", 194.796, 21.600], ["M7", 194.796, 64.800], ["M7", 194.796, 108.000], ["M7", 194.796, 151.200], ["M7", 196.956, 21.600], ["M7", 196.956, 64.800], ["M7", 196.956, 108.000], ["M7", 196.956, 151.200], ["M7", 199.116, 21.600], ["M7", 199.116, 64.800], ["M7", 199.116, 108.000], ["M7", 199.116, 151.200], ["M7", 201.276, 21.600], ["M7", 201.276, 64.800], ["M7", 201.276, 108.000], ["M7", 201.276, 151.200], ["M7", 203.436, 21.600], ["M7", 203.436, 64.800], ["M7", 203.436, 108.000], ["M7", 203.436, 151.200], ["M7", 205.596, 21.600], ["M7", 205.596, 64.800], ["M7", 205.596, 108.000], ["M7", 205.596, 151.200], ["M7", 207.756, 21.600], ["M7", 207.756, 64.800], ["M7", 207.756, 108.000], ["M7", 207.756, 151.200], ["M7", 209.916, 21.600], ["M7", 209.916, 64.800], ["M7", 209.916, 108.000], ["M7", 209.916, 151.200], ["M7", 212.076, 21.600], ["M7", 212.076, 64.800], ["M7", 212.076, 108.000], ["M7", 212.076, 151.200], ["M7", 214.236, 21.600], ["M7", 214.236, 64.800], ["M7", 214.236, 108.000], ["M7", 214.236, 151.200], ["M7", 216.396, 21.600], ["M7", 216.396, 64.800], ["M7", 216.396, 108.000], ["M7", 216.396, 151.200], ["M7", 218.556, 21.600], ["M7", 218.556, 64.800], ["M7", 218.556, 108.000], ["M7", 218.556, 151.200], ["M7", 220.716, 21.600], ["M7", 220.716, 64.800], ["M7", 220.716, 108.000], ["M7", 220.716, 151.200], ["M7", 222.876, 21.600], ["M7", 222.876, 64.800], ["M7", 222.876, 108.000], ["M7", 222.876, 151.200], ["M7", 225.036, 21.600], ["M7", 225.036, 64.800], ["M7", 225.036, 108.000], ["M7", 225.036, 151.200], ["M7", 227.196, 21.600], ["M7", 227.196, 64.800], ["M7", 227.196, 108.000], ["M7", 227.196, 151.200], ["M7", 229.356, 21.600], ["M7", 229.356, 64.800], ["M7", 229.356, 108.000], ["M7", 229.356, 151.200], ["M7", 231.516, 21.600], ["M7", 231.516, 64.800], ["M7", 231.516, 108.000], ["M7", 231.516, 151.200], ["M7", 233.676, 21.600], ["M7", 233.676, 64.800], ["M7", 233.676, 108.000], ["M7", 233.676, 151.200], ["M7", 235.836, 21.600], ["M7", 235.836, 64.800], ["M7", 235.836, 108.000], ["M7", 235.836, 151.200], ["M7", 237.996, 21.600], ["M7", 237.996, 64.800], ["M7", 237.996, 108.000], ["M7", 237.996, 151.200], ["M7", 240.156, 21.600], ["M7", 240.156, 64.800], ["M7", 240.156, 108.000], ["M7", 240.156, 151.200], ["M7", 242.316, 21.600], ["M7", 242.316, 64.800], ["M7", 242.316, 108.000], ["M7", 242.316, 151.200], ["M7", 244.476, 21.600], ["M7", 244.476, 64.800], ["M7", 244.476, 108.000], ["M7", 244.476, 151.200], ["M7", 246.636, 21.600], ["M7", 246.636, 64.800], ["M7", 246.636, 108.000], ["M7", 246.636, 151.200], ["M7", 248.796, 21.600], ["M7", 248.796, 64.800], ["M7", 248.796, 108.000], ["M7", 248.796, 151.200], ["M7", 250.956, 21.600], ["M7", 250.956, 64.800], ["M7", 250.956, 108.000], ["M7", 250.956, 151.200], ["M7", 253.116, 21.600], ["M7", 253.116, 64.800], ["M7", 253.116, 108.000], ["M7", 253.116, 151.200]]
VSS = [["M7", 1.476, 43.200], ["M7", 1.476, 86.400], ["M7", 1.476, 129.600], ["M7", 3.636, 43.200], ["M7", 3.636, 86.400], ["M7", 3.636, 129.600], ["M7", 5.796, 43.200], ["M7", 5.796, 86.400], ["M7", 5.796, 129.600], ["M7", 7.956, 43.200], ["M7", 7.956, 86.400], ["M7", 7.956, 129.600], ["M7", 10.116, 43.200], ["M7", 10.116, 86.400], ["M7", 10.116, 129.600], ["M7", 12.276, 43.200], ["M7", 12.276, 86.400], ["M7", 12.276, 129.600], ["M7", 14.436, 43.200], ["M7", 14.436, 86.400], ["M7", 14.436, 129.600], ["M7", 16.596, 43.200], ["M7", 16.596, 86.400], ["M7", 16.596, 129.600], ["M7", 18.756, 43.200], ["M7", 18.756, 86.400], ["M7", 18.756, 129.600], ["M7", 20.916, 43.200], ["M7", 20.916, 86.400], ["M7", 20.916, 129.600], ["M7", 23.076, 43.200], ["M7", 23.076, 86.400], ["M7", 23.076, 129.600], ["M7", 25.236, 43.200], ["M7", 25.236, 86.400], ["M7", 25.236, 129.600], ["M7", 27.396, 43.200], ["M7", 27.396, 86.400], ["M7", 27.396, 129.600], ["M7", 29.556, 43.200], ["M7", 29.556, 86.400], ["M7", 29.556, 129.600], ["M7", 31.716, 43.200], ["M7", 31.716, 86.400], ["M7", 31.716, 129.600], ["M7", 33.876, 43.200], ["M7", 33.876, 86.400], ["M7", 33.876, 129.600], ["M7", 36.036, 43.200], ["M7", 36.036, 86.400], ["M7", 36.036, 129.600], ["M7", 38.196, 43.200], ["M7", 38.196, 86.400], ["M7", 38.196, 129.600], ["M7", 40.356, 43.200], ["M7", 40.356, 86.400], ["M7", 40.356, 129.600], ["M7", 42.516, 43.200], ["M7", 42.516, 86.400], ["M7", 42.516, 129.600], ["M7", 44.676, 43.200], ["M7", 44.676, 86.400], ["M7", 44.676, 129.600], ["M7", 46.836, 43.200], ["M7", 46.836, 86.400], ["M7", 46.836, 129.600], ["M7", 48.996, 43.200], ["M7", 48.996, 86.400], ["M7", 48.996, 129.600], ["M7", 51.156, 43.200], ["M7", 51.156, 86.400], ["M7", 51.156, 129.600], ["M7", 53.316, 43.200], ["M7", 53.316, 86.400], ["M7", 53.316, 129.600], ["M7", 55.476, 43.200], ["M7", 55.476, 86.400], ["M7", 55.476, 129.600], ["M7", 57.636, 43.200], ["M7", 57.636, 86.400], ["M7", 57.636, 129.600], ["M7", 59.796, 43.200], ["M7", 59.796, 86.400], ["M7", 59.796, 129.600], ["M7", 61.956, 43.200], ["M7", 61.956, 86.400], ["M7", 61.956, 129.600], ["M7", 64.116, 43.200], ["M7", 64.116, 86.400], ["M7", 64.116, 129.600], ["M7", 66.276, 43.200], ["M7", 66.276, 86.400], ["M7", 66.276, 129.600], ["M7", 68.436, 43.200], ["M7", 68.436, 86.400], ["M7", 68.436, 129.600], ["M7", 70.596, 43.200], ["M7", 70.596, 86.400], ["M7", 70.596, 129.600], ["M7", 72.756, 43.200], ["M7", 72.756, 86.400], ["M7", 72.756, 129.600], ["M7", 74.916, 43.200], ["M7", 74.916, 86.400], ["M7", 74.916, 129.600], ["M7", 77.076, 43.200], ["M7", 77.076, 86.400], ["M7", 77.076, 129.600], ["M7", 79.236, 43.200], ["M7", 79.236, 86.400], ["M7", 79.236, 129.600], ["M7", 81.396, 43.200], ["M7", 81.396, 86.400], ["M7", 81.396, 129.600], ["M7", 83.556, 43.200], ["M7", 83.556, 86.400], ["M7", 83.556, 129.600], ["M7", 85.716, 43.200], ["M7", 85.716, 86.400], ["M7", 85.716, 129.600], ["M7", 87.876, 43.200], ["M7", 87.876, 86.400], ["M7", 87.876, 129.600], ["M7", 90.036, 43.200], ["M7", 90.036, 86.400], ["M7", 90.036, 129.600], ["M7", 92.196, 43.200], ["M7", 92.196, 86.400], ["M7", 92.196, 129.600], ["M7", 94.356, 43.200], ["M7", 94.356, 86.400], ["M7", 94.356, 129.600], ["M7", 96.516, 43.200], ["M7", 96.516, 86.400], ["M7", 96.516, 129.600], ["M7", 98.676, 43.200], ["M7", 98.676, 86.400], ["M7", 98.676, 129.600], ["M7", 100.836, 43.200], ["M7", 100.836, 86.400], ["M7", 100.836, 129.600], ["M7", 102.996, 43.200], ["M7", 102.996, 86.400], ["M7", 102.996, 129.600], ["M7", 105.156, 43.200], ["M7", 105.156, 86.400], ["M7", 105.156, 129.600], ["M7", 107.316, 43.200], ["M7", 107.316, 86.400], ["M7", 107.316, 129.600], ["M7", 109.476, 43.200], ["M7", 109.476, 86.400], ["M7", 109.476, 129.600], ["M7", 111.636, 43.200], ["M7", 111.636, 86.400], ["M7", 111.636, 129.600], ["M7", 113.796, 43.200], ["M7", 113.796, 86.400], ["M7", 113.796, 129.600], ["M7", 115.956, 43.200], ["M7", 115.956, 86.400], ["M7", 115.956, 129.600], ["M7", 118.116, 43.200], ["M7", 118.116, 86.400], ["M7", 118.116, 129.600], ["M7", 120.276, 43.200], ["M7", 120.276, 86.400], ["M7", 120.276, 129.600], ["M7", 122.436, 43.200], ["M7", 122.436, 86.400], ["M7", 122.436, 129.600], ["M7", 124.596, 43.200], ["M7", 124.596, 86.400], ["M7", 124.596, 129.600], ["M7", 126.756, 43.200], ["M7", 126.756, 86.400], ["M7", 126.756, 129.600], ["M7", 128.916, 43.200], ["M7", 128.916, 86.400], ["M7", 128.916, 129.600], ["M7", 131.076, 43.200], ["M7", 131.076, 86.400], ["M7", 131.076, 129.600], ["M7", 133.236, 43.200], ["M7", 133.236, 86.400], ["M7", 133.236, 129.600], ["M7", 135.396, 43.200], ["M7", 135.396, 86.400], ["M7", 135.396, 129.600], ["M7", 137.556, 43.200], ["M7", 137.556, 86.400], ["M7", 137.556, 129.600], ["M7", 139.716, 43.200], ["M7", 139.716, 86.400], ["M7", 139.716, 129.600], ["M7", 141.876, 43.200], ["M7", 141.876, 86.400], ["M7", 141.876, 129.600], ["M7", 144.036, 43.200], ["M7", 144.036, 86.400], ["M7", 144.036, 129.600], ["M7", 146.196, 43.200], ["M7", 146.196, 86.400], ["M7", 146.196, 129.600], ["M7", 148.356, 43.200], ["M7", 148.356, 86.400], ["M7", 148.356, 129.600], ["M7", 150.516, 43.200], ["M7", 150.516, 86.400], ["M7", 150.516, 129.600], ["M7", 152.676, 43.200], ["M7", 152.676, 86.400], ["M7", 152.676, 129.600], ["M7", 154.836, 43.200], ["M7", 154.836, 86.400], ["M7", 154.836, 129.600], ["M7", 156.996, 43.200], ["M7", 156.996, 86.400], ["M7", 156.996, 129.600], ["M7", 159.156, 43.200], ["M7", 159.156, 86.400], ["M7", 159.156, 129.600], ["M7", 161.316, 43.200], ["M7", 161.316, 86.400], ["M7", 161.316, 129.600], ["M7", 163.476, 43.200], ["M7", 163.476, 86.400], ["M7", 163.476, 129.600], ["M7", 165.636, 43.200], ["M7", 165.636, 86.400], ["M7", 165.636, 129.600], ["M7", 167.796, 43.200], ["M7", 167.796, 86.400], ["M7", 167.796, 129.600], ["M7", 169.956, 43.200], ["M7", 169.956, 86.400], ["M7", 169.956, 129.600], ["M7", 172.116, 43.200], ["M7", 172.116, 86.400], ["M7", 172.116, 129.600], ["M7", 174.276, 43.200], ["M7", 174.276, 86.400], ["M7", 174.276, 129.600], ["M7", 176.436, 43.200], ["M7", 176.436, 86.400], ["M7", 176.436, 129.600], ["M7", 178.596, 43.200], ["M7", 178.596, 86.400], ["M7", 178.596, 129.600], ["M7", 180.756, 43.200], ["M7", 180.756, 86.400], ["M7", 180.756, 129.600], ["M7", 182.916, 43.200], ["M7", 182.916, 86.400], ["M7", 182.916, 129.600], ["M7", 185.076, 43.200], ["M7", 185.076, 86.400], ["M7", 185.076, 129.600], ["M7", 187.236, 43.200], ["M7", 187.236, 86.400], ["M7", 187.236, 129.600], ["M7", 189.396, 43.200], ["M7", 189.396, 86.400], ["M7", 189.396, 129.600], ["M7", 191.556, 43.200], ["M7", 191.556, 86.400], ["M7", 191.556, 129.600], ["M7", 193.716, 43.200], ["M7", 193.716, 86.400], ["M7", 193.716, 129.600], ["M7", 195.876, 43.200], ["M7", 195.876, 86.400], ["M7", 195.876, 129.600], ["M7", 198.036, 43.200], ["M7", 198.036, 86.400], ["M7", 198.036, 129.600], ["M7", 200.196, 43.200], ["M7", 200.196, 86.400], ["M7", 200.196, 129.600], ["M7", 202.356, 43.200], ["M7", 202.356, 86.400], ["M7", 202.356, 129.600], ["M7", 204.516, 43.200], ["M7", 204.516, 86.400], ["M7", 204.516, 129.600], ["M7", 206.676, 43.200], ["M7", 206.676, 86.400], ["M7", 206.676, 129.600], ["M7", 208.836, 43.200], ["M7", 208.836, 86.400], ["M7", 208.836, 129.600], ["M7", 210.996, 43.200], ["M7", 210.996, 86.400], ["M7", 210.996, 129.600], ["M7", 213.156, 43.200], ["M7", 213.156, 86.400], ["M7", 213.156, 129.600], ["M7", 215.316, 43.200], ["M7", 215.316, 86.400], ["M7", 215.316, 129.600], ["M7", 217.476, 43.200], ["M7", 217.476, 86.400], ["M7", 217.476, 129.600], ["M7", 219.636, 43.200], ["M7", 219.636, 86.400], ["M7", 219.636, 129.600], ["M7", 221.796, 43.200], ["M7", 221.796, 86.400], ["M7", 221.796, 129.600], ["M7", 223.956, 43.200], ["M7", 223.956, 86.400], ["M7", 223.956, 129.600], ["M7", 226.116, 43.200], ["M7", 226.116, 86.400], ["M7", 226.116, 129.600], ["M7", 228.276, 43.200], ["M7", 228.276, 86.400], ["M7", 228.276, 129.600], ["M7", 230.436, 43.200], ["M7", 230.436, 86.400], ["M7", 230.436, 129.600], ["M7", 232.596, 43.200], ["M7", 232.596, 86.400], ["M7", 232.596, 129.600], ["M7", 234.756, 43.200], ["M7", 234.756, 86.400], ["M7", 234.756, 129.600], ["M7", 236.916, 43.200], ["M7", 236.916, 86.400], ["M7", 236.916, 129.600], ["M7", 239.076, 43.200], ["M7", 239.076, 86.400], ["M7", 239.076, 129.600], ["M7", 241.236, 43.200], ["M7", 241.236, 86.400], ["M7", 241.236, 129.600], ["M7", 243.396, 43.200], ["M7", 243.396, 86.400], ["M7", 243.396, 129.600], ["M7", 245.556, 43.200], ["M7", 245.556, 86.400], ["M7", 245.556, 129.600], ["M7", 247.716, 43.200], ["M7", 247.716, 86.400], ["M7", 247.716, 129.600], ["M7", 249.876, 43.200], ["M7", 249.876, 86.400], ["M7", 249.876, 129.600], ["M7", 252.036, 43.200], ["M7", 252.036, 86.400], ["M7", 252.036, 129.600], ["M7", 254.196, 43.200], ["M7", 254.196, 86.400], ["M7", 254.196, 129.600]]
