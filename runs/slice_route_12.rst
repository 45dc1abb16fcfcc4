Slice route 12: run 33, the slice of the RTL with waiting records
=================================================================

Run 33 lays out the slice of commit ``12a45b9`` (the waiting records of
``c136543`` and ``48c4ced``, ``runs/bench_faults_2.rst``), the RTL that the
new layout of both levels is for. It runs in a working tree of its own with a
build folder of its own, ``make final-slice routed-views-slice
FLOW_THREADS=6``, first at ``12a45b9`` and from the tree stage on at
``5135fae``.

Synthesis and placement
-----------------------

- Synthesis: 34,803 cells and 20,274 um2 in Yosys's count, against 33,883 and
  20,119 um2 for run 32 (the RTL of ``120dcf3``). ``slc_slice_in`` has grown
  past the size at which synthesis keeps a module, so its cells are now named
  ``u_in/...``.
- Detailed placement: -30.65 ps (TNS -0.21 ns) with the SRAMs' early clock
  counted, against -5.8 ps (TNS -25 ps) for run 32. The worst paths are those
  of run 32's final database, the read merge from ``u_data/stage3_select``
  to ``current_syndrome`` (-16 to -31 ps, eight endpoints); the new logic's
  endpoints (``u_lookup/s2_written_entry``, ``u_in/record_age``) are within
  3 ps of zero.

Tree stage
----------

The first tree stage stopped: the input registers' clock gates were looked
for as ``u_in.u_input_gate.u_icg*``, and with ``slc_slice_in`` kept as a
module they are ``u_in/u_input_gate.u_icg*``. Commit ``5135fae`` takes
either separator, and the stage ran again (its own lines)::

  cts_routed slow: setup -275.8 ps, tns -127692.0 ps, hold -93.7 ps
  cts slow: setup -29.0 ps, tns -1317.5 ps, hold 30.7 ps
  cts fast: setup 181.9 ps, tns 0.0 ps, hold 15.0 ps
  cts: cells 41794, SLVT 21.9%, cell area 6112 um2, hold buffers 1.1% of it

Run 32 ended the same stage at +0.2 ps and +15.0 ps with 39,538 cells.

Global route
------------

No overflow, before the stage's repairs::

  Total          2748306        854116           31.08%             0 /  0 /  0
  global_route slow: setup -146.5 ps, tns -65617.8 ps, hold 32.6 ps

Run 32 stood at -147.4 ps (TNS -29.7 ns) at the same point. After the
stage's repairs::

  global_route_repaired slow: setup -90.7 ps, tns -42809.5 ps, hold 33.3 ps
  global_route_repaired fast: setup 183.9 ps, tns 0.0 ps, hold 15.0 ps

against -57.5 ps (TNS -1.69 ns) for run 32.

Detailed route
--------------

The detailed route ended after 38 minutes (6 threads) with four markers,
all M3 metal spacing in the 0.1 um gap between the margin's blockage and
the data macros' south edge, at the foot of three channels, on the write
data nets ``u_data/net4990`` and ``u_data/net4991`` (``wd_in[1]`` of ways 0
to 4)::

  violation type: Metal Spacing
    srcs: obstruction:  obstruction:  obstruction:  obstruction:  net:u_data/net4990
    bbox = (266.9040, 1.0040) - (266.9220, 1.0210) on Layer M3

The marker recovery stopped, since none of them is at a macro pin. A trial
of a wider recovery on the kept database, which routed both nets again
globally and in detail, brought the same four markers back in every round
and was stopped. Run 33 ends here. The blockage now reaches the macros'
edge (``f366d84``), and the new layout continues as run 34
(``slice_route_13``).
