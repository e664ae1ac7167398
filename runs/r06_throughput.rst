r06 and r07 Stream throughput
=============================

The first full workload run (r06, commit 4b044d3) gave:

::

   FIGURE scalar_fields_per_kcycle 955
   FIGURE string_bytes_per_kcycle 25922
   FIGURE packed_bytes_per_kcycle 25994

against goals of 950, 30,400 and 30,400. The fetch unit and the back end
had each reached about 31 bytes per cycle alone, so the loss was in how
they worked together. A per-cycle probe of the link handshakes on the
workload's stream and packed jobs found two causes:

- The ring began a write burst only after the previous burst's eight ring
  reads had finished, so W carried 8 beats in 9 or 10 cycles and a backlog
  grew. The last AW came 141 and 222 cycles after the last placement.
- A stream token held the fetch unit's intake until its last burst had
  been issued, so the next field's slot read waited behind up to 16 bursts,
  about 26 idle cycles at each of four stream boundaries.

The ring now starts the next burst in the cycle of the current burst's last
read, and a later token's line read may pass the remaining bursts of a
stream. r07 (commit 0064d47) gave 955, 30,853 and 31,348, with all nine
bench runs passing. The bench's window runs from the first to the last AW,
which after the fix trails the last placement by 7 cycles, so it now
measures the bytes placed as the plan defines them.
