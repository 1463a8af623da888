Jamun-CRD equivalence check
===========================

Jamun-CRD is built as one top, ``jamun_crd``, around four copies of the hardened channel ``crd_channel``. We
prove the last netlist of each level equal to the RTL with the equivalence checker, in the functional mode
with scan held off. The tool notes in ``tools/`` give the checker's own settings.

What is compared
----------------

The channel is compared flat, with its nine SRAM macros as black boxes. The top is compared with the four
channel instances and its four SRAM macros as black boxes, so a channel counts only at its pins and the channel
netlist is proved in its own run. The checker compares every output of the level and every input pin of a black
box, over all input sequences on ``clk_core`` and ``clk_ring``.

- Registers are matched by behaviour, not one to one by name.
- The claim covers power-up. Every start state of the netlist behaves as some start state of the RTL, so the
  proof does not lean on the reset sequence.
- Where the RTL leaves a value unknown (the default of a case that no arm matches, an index past the end of a
  vector), the netlist must agree whatever that value is.
- With two clocks, glitches on clocks and resets and the crossings between the clocks are outside the proof.
  Crossings are left to the sign-off crossing check.
- Tap and filler cells, which connect nothing, are left out of the netlist copy. Any other cell that the kit's
  libraries do not define fails the run.

Scan
----

``scan_en`` is held at 0 on both sides, so the proof covers the functional mode alone. The shift path (scan
multiplexers, lockup latches, chain order) is covered by the scan shift simulation of every chain.

``scan_out`` is taken off both sides at both levels. The RTL ties the channel's ``scan_out`` and the top's
``scan_out[19:16]`` to 0, while the netlist drives each of them from the last flop of a chain. That flop holds
functional state even with ``scan_en`` low, so these outputs differ by design. The top's ``scan_out[15:0]`` come
from the channels and go with the rest of the port, so the wire from a channel's chain to the top pin is also left
to the scan shift simulation. ``scan_in`` stays an input on both sides.

Running the check
-----------------

``make check-equivalence-channel`` and ``make check-equivalence-top`` take ``NETLIST``, which defaults to the
level's routed ``final.v``. A missing netlist fails the target. Synthesis is rerun once for each RTL version to
write the intermediate netlists that guide the proof. From the RTL that a netlist was built from, the rerun gave
the level's own ``synth.v`` byte for byte. The target prints a note when the two differ, because the proof can
then take much longer or end without an answer.

A run passes only when the checker proves the two equal. A difference, a refused input, a crash or a run that
reaches its time limit (``EQUIVALENCE_BUDGET``, 3600 s by default) fails the target. The targets are not part of
``make check`` yet.

Results
-------

Runs were made with four threads on commits da17075 and a739cd5, whose RTL is the same. The channel was laid out
again twice while these runs were made, and every set of its netlists passed. The table gives the first and the
last set. The top had not been routed when these runs were made, so its routed netlist is unchecked.

The top's placed netlist was built from the RTL of da17075. The working copy then held two successive versions of
a change to the top's request generator, and the netlist was also run against both:

- Working copy 1 searches both candidate channels in ``crd_rg_slots`` and splits the window check in
  ``crd_rg_translate``. The netlist proved equal to it as well, so this version keeps the function.
- Working copy 2 also adds a register (``slot_tick``) that delays the cooling tick of every slot by one cycle. Each slot
  is then released a cycle later, so the netlist is expected to differ. The run found neither a proof nor a trace
  and ended without an answer after 971 s, so the target failed.

Both versions change only files of the request generator, so the channel's reference is the same for all of them.
Note that a real difference can end as "no answer", which is one reason why that outcome fails the target.

===========  ====================  ========  ==============  ==========  ========  ===========
Level        Netlist               Commit    RTL             Result      Run time  Peak memory
===========  ====================  ========  ==============  ==========  ========  ===========
crd_channel  ``placed.v``          da17075   as committed    equivalent  25.8 s    1.75 GiB
crd_channel  ``final.v`` (routed)  da17075   as committed    equivalent  26.4 s    1.79 GiB
crd_channel  ``placed.v``          a739cd5   as committed    equivalent  32.4 s    1.76 GiB
crd_channel  ``final.v`` (routed)  a739cd5   as committed    equivalent  27.6 s    1.77 GiB
crd_channel  ``final.v`` (routed)  89bf717   as committed    equivalent  25.3 s    1.77 GiB
jamun_crd    ``synth.v``           da17075   working copy 1  equivalent  18.3 s    1.67 GiB
jamun_crd    ``placed.v``          da17075   as committed    equivalent  21.2 s    1.73 GiB
jamun_crd    ``placed.v``          da17075   working copy 1  equivalent  21.1 s    1.70 GiB
jamun_crd    ``placed.v``          a739cd5   working copy 2  no answer   970.6 s   1.92 GiB
jamun_crd    ``final.v`` (routed)  89bf717   as committed    equivalent  16.7 s    1.70 GiB
===========  ====================  ========  ==============  ==========  ========  ===========

The commands were::

   make check-equivalence-channel NETLIST=build/crd_channel/placed.v
   make check-equivalence-channel
   make check-equivalence-top NETLIST=build/jamun_crd/synth.v
   make check-equivalence-top NETLIST=build/jamun_crd/placed.v RTL_LIST=FILES.f
   make check-equivalence-top NETLIST=build/jamun_crd/placed.v
   make check-equivalence-top NETLIST=build/jamun_crd/placed.v

The last two read working copies 1 and 2. For the run against da17075, ``FILES.f`` listed a copy of that
commit's ``rtl/`` taken with ``git archive``.

Altered netlists
----------------

We ran the targets once on copies with a known fault, and once with too short a time limit.

.. list-table::
   :header-rows: 1
   :widths: 20 35 33 12

   * - Input
     - Change
     - Result
     - Run time
   * - channel ``placed.v``
     - instance ``_099019_`` made an OR2x2 from an AND2x2
     - differs at ``up_out1_beat[100]`` in cycle 8, target fails
     - 147.7 s
   * - top ``synth.v``
     - ``st_beat[518]`` and ``st_beat[519]`` of ``u_channel3`` swapped
     - differs at ``u_channel3.st_beat[519]``, target fails
     - 109.1 s
   * - channel ``placed.v``
     - none, with ``EQUIVALENCE_BUDGET=10``
     - no answer, target fails
     - 10.3 s
   * - top ``final.v``
     - file missing
     - target fails before the checker starts
     - 0 s

Each altered copy was passed as ``NETLIST``, for example
``make check-equivalence-channel NETLIST=COPY.v``.
