r10: floorplan check on a damaged layout
========================================

``scripts/check_floorplan.py`` holds a placed DEF and the flow's settings to the floorplan and scan
targets. To see it fail, we damaged a copy of the channel's placed DEF of r09 in two places: the first
bank turned to orientation S, and ``dn_out0_beat[5]`` moved 0.108 um east of ``dn_in0_beat[5]``.

::

  D=build/crd_channel/placed.def
  sed -e '0,/fakeregfile_128x64 + FIXED ( \([0-9]*\) \([0-9]*\) ) N ;/s//fakeregfile_128x64 + FIXED ( \1 \2 ) S ;/' \
      -e '/^    - dn_out0_beat\[5\] /,/FIXED/s/FIXED ( 1692 42 )/FIXED ( 1800 42 )/' $D > bad.def
  python3 scripts/check_floorplan.py --def bad.def crd_channel

It caught both and exited with 1:

::

  FAIL crd_channel straight lane hops: 2141 north pins, 1 without a south partner at the same x and layer ['dn_in0_beat[5]/dn_out0_beat[5]']
  FAIL crd_channel macro orientation: 9 macros, 1 not N or FN ['u_accumulator.g_sram[0].u_sram.u_macro S']
  2 failed

On the undamaged layouts of both levels it passes all items but the top's density, which is a real miss
(r09). A missing input (DEF, LEF, chain record or synthesis report) is a failure of its own, not a skip.
The chain trace follows buffers and inverters that repair placed on the chains, and the check was first
wrong there: it stopped at a ``CKINVDC`` cell and reported 14,176 flops on no chain before that cell was
added to the walk.

East edge order, rewritten for the interleaved write data
---------------------------------------------------------

Since r16 the write data pins are interleaved by bit, and the east order item, which still wanted each
write port's pins together, failed on the r17 placement. It now holds the edge to the specification's
physical plan: read request ports in station order, then the write ports' valid, ready and header pins by
port, then the data pins ``wr0_data[0]``, ``wr1_data[0]``, ``wr2_data[0]``, ``wr3_data[0]``,
``wr0_data[1]`` and so on, north to south. On the top's placed DEF of r17 it passes (2,048 data pins, 0 out
of order). With two pins of one bit swapped::

  D=build/jamun_crd/placed.def
  sed -e '/^    - wr0_data\[5\] + NET/,/FIXED/s/FIXED ( 289938 194220 )/FIXED ( 289938 194128 )/' \
      -e '/^    - wr1_data\[5\] + NET/,/FIXED/s/FIXED ( 289945 194128 )/FIXED ( 289945 194220 )/' $D > bad.def
  python3 scripts/check_floorplan.py --def bad.def jamun_crd

it failed with::

  FAIL jamun_crd east order: read requests, then write control by port, then write data interleaved by bit,
       north to south; 2048 data pins, 2 out of order ['wr1_data[5]', 'wr0_data[5]']
