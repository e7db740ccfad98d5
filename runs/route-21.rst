route-21: changes 1 to 3, to measure change 4
=============================================

To split the saving between the changes, the RTL of commit 3624d1c (changes
1 to 3, without the load enables of change 4) was laid out with the flow
files of commit b31c473 in a separate checkout and measured with the
sign-off's power check alone (runs power-21).

Its first clock tree stage stopped at the clock entry: the legalizer moved
reg_clk's root buffer 11.3 um from its pin, away from a cell on its site.
Each root buffer now takes the site beside its pin and holds it while the
legalizer moves that cell aside (commit b31c473), and both buffers ended 5.5
um from their pins.

==================================== ========== ========== ==========
figure (mW)                          route-19   route-21   route-22
==================================== ========== ========== ==========
changes                              1          1 to 3     1 to 4
power, whole workload                22.55      19.44      18.97
power, steady reception              27.45      24.64      23.99
==================================== ========== ========== ==========

Changes 2 and 3 saved 3.12 mW on the whole workload and 2.81 mW in steady
reception, and change 4 0.46 and 0.65 mW (route-22's figures from run
signoff-19). Synthesis gave 51,547 cells and 8,394 registers. Nothing else
was checked on this layout.
