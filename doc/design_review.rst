..
   ==========================================================================
   design_review.rst : review findings and their cover
   ==========================================================================

===========================
Touba-DEMOD design review
===========================

1. Findings
===========

The plan was reviewed against the requirements before design work, and again
when the specification refined it. For release 1.1 a proposed register stage
in the lane's noise scaling was reviewed against the specification before any
RTL was written, by a reviewer with no part in the proposal (rows L1 to L5). Each finding below gives the failing case,
its severity, the fix or the reason for none, and the test or run that covers
it. Bench runs are named by their ``+test`` plusarg (tb/README.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Cover
   * - R1
     - The sizing rule picks one lane when two lanes synthesize far above
       90,000 cells, and one lane demaps only 52 Msym/s against a limit of 100.
     - serious
     - The throughput goal is per lane; CAPABILITY reports the lane count; with
       one lane the interface is limited to two carriers and 50 Msym/s.
     - both lane counts synthesized and counted at the first synthesis (runs/);
       workload prints FIGURE lanes and throughput
   * - R2
     - The FIFO pointers had separate resets: a receive reset alone makes the
       write pointer jump, and the core reads stale or too many words.
     - serious
     - Pair reset by live flags (specification 5.3): each side resets only its
       own flops, the read side realigns its pointer to the synchronized write
       pointer, and flags lead pointers by one stage.
     - rx_reset, core_reset
   * - R3
     - A coefficient write to a class that a slot still uses mixes taps.
     - serious
     - Class latched per slot at its window close and busy until the slot
       leaves the interpolator; writes to a busy class end with SLVERR.
     - axi
   * - R4
     - A cfg reset alone clears tables that the core datapath reads.
     - serious
     - Core shadows reset by core_rst_n only, loaded while idle and only after
       a host write; a cfg reset loads nothing.
     - cfg_reset
   * - R5
     - llr_ready low fills a 1,024-entry ring, stalls the framer and makes
       capture drop pairs, breaking framing.
     - serious
     - Shared rings, whole-slot admission and abort, capture never stalled;
       longest llr_ready low time stated (specification 6.4).
     - backpressure
   * - R6
     - A falling-edge lane 1.0 ns late at its flop misses setup by 0.19 ns.
     - serious
     - Data minus clock insertion budgeted within -1.0 to +0.7 ns; rx_fclk mux
       at the west pins, capture flops on the first branch.
     - per-lane slack and offset report; sign-off slack on rx ports
   * - R7
     - The north macro row faced pins into the die edge.
     - serious
     - A channel of at least 60 um on every macro face, including the north
       edge.
     - floorplan check in CI; global route without overflow
   * - R8
     - An unstriped coefficient class limits the drain to 100.75 Msym/s when
       carriers share a class.
     - minor
     - Each class striped over the three macros, three words a cycle.
     - oneclass
   * - R9
     - The receive drop counter crossed to the host with no scheme.
     - minor
     - Gray-coded counter through a two-flop synchronizer; the host reads the
       core copy.
     - crossings check; rates (drops forced by an out-of-specification
       rx_fclk, since the FIFO cannot overflow in specification)
   * - R10
     - A 12-bit AXI address cannot hold both SRAM windows.
     - minor
     - 14-bit address, four regions of 4 KB.
     - axi (carrier 3's last estimate, last coefficient word)
   * - R11
     - A 0.6 ns core_clk skew can put a port register outside the sign-off
       allowance around the mean.
     - minor
     - Port-path registers within 0.25 ns of their mean arrival.
     - sign-off clocks check; clock report
   * - C1
     - No burst end is signalled, so the last eight slots of a burst wait for
       a pilot block that never comes.
     - serious
     - BURST_LEN per carrier in the carrier group; at the end the last windows
       close with the last estimate repeated (specification 6.2, 8.2).
     - bursts, workload
   * - C2
     - Noise variance is not tied to a slot, so LLRs depend on stalls and on
       the next burst.
     - serious
     - The reciprocal is captured at each window close and kept with the slot;
       the variance restarts at each burst's first pilot block.
     - stalls, backpressure, single (back-to-back bursts)
   * - C3
     - A reset of one domain changes, asynchronously, what a live domain
       samples (FIFO pointers, cfg to core, core to cfg), and after a receive
       reset the framer's positions are wrong.
     - serious
     - Live flags on the FIFO; boundary registers with a synchronously asserted
       reset between cfg_clk and core_clk; rx_restart ends every burst, and
       symbols are discarded until each carrier's next start.
     - rx_reset, core_reset, cfg_reset
   * - C4
     - The register file and the core shadow disagree on a carrier's class, so
       a class in use can be overwritten.
     - serious
     - A new class takes effect at the carrier's next window close; a class is
       busy when selected in the register file, in the core shadow, or latched
       by a held slot.
     - axi
   * - P1
     - A queue entry per closed slot grows without bound while llr_ready is low.
     - serious
     - At most 16 admitted slots per carrier not yet drained; queue of 10;
       dropped slots are counts, not entries.
     - backpressure
   * - P2
     - Prefetching 15 estimates at one a cycle cannot finish inside a pilot
       block of 4 symbols at 100 Msym/s.
     - serious
     - The newest estimate is forwarded with the close, and the window shifts
       by one estimate between consecutive slots of a carrier.
     - single (latency figure)
   * - P3
     - A handshake between the FIFO's sides can deadlock when rx_fclk stops
       during a core reset.
     - serious
     - No handshake: the read side realigns to the synchronized write pointer
       after its own reset, and the write side only waits for core_live.
     - core_reset
   * - P4
     - Aligned pilot blocks of four carriers contend for the anchor engine, so
       their first LLRs exceed 27 cycles.
     - minor
     - None: the 27-cycle limit applies without contention; the bench measures
       uncontended slots, and a contended slot's drain still starts within the
       time that its ring's spare allows (specification section 6.4).
     - workload
   * - P5
     - A coefficient write that the core accepts in the cycle before
       core_rst_n falls can still reach the SRAM, while the host gets SLVERR.
     - minor
     - The specification now states that such a write ends with SLVERR and
       leaves its word undefined, so the host rewrites the class after a core
       reset. A write issued while the core is in reset is refused and
       changes nothing.
     - core_reset
   * - L1
     - A register stage between the lane's product and its rounding spends
       the whole latency margin (27 of 27 cycles) and still leaves the
       reciprocal's nets shared by the five scale units: synthesis slack at
       ss moves only from -2.81 to -2.25 ns.
     - serious
     - No stage. Each scale unit multiplies by a copy of the reciprocal of
       its own, loaded with the lane's other fields, so the latency stays at
       11 cycles.
     - bench workload (latency 26 cycles); synthesis report, run
       ``synth_release11`` (runs/release11.rst)
   * - L2
     - Split partial products of the scale multiply equal the full product
       only with each 7-bit half of the reciprocal zero-extended to a signed
       operand and the sum formed at 39 bits.
     - minor
     - None needed: the split was not built (L1).
     - none
   * - L3
     - The bench prints the pilot-to-LLR latency but does not fail above 27
       cycles, so a longer lane passes the bench.
     - minor
     - The locked testbench is not changed. The sign-off goal
       bench_pilot_to_llr_cycles of at most 27 holds the figure.
     - sign-off goals
   * - L4
     - A unit outside the lane could depend on its latency of 11 cycles
       (credits, output queue, burst end, pipe-empty, SNR reports).
     - note
     - None found: the drain issues against the output queue's 32 credits,
       and nothing else counts lane cycles. The latency is unchanged.
     - all bench runs
   * - L5
     - The copies add 56 flops behind the lane's clock gate, whose gate
       copies feed a tree with 0.28 ns of insertion margin.
     - minor
     - The designed tree is rebuilt on the new placement and its insertion
       and skew are measured again.
     - clock-report at ss and ff (runs/release11.rst)
   * - G1
     - The point and energy shadows (2,048 flip-flops with an asynchronous
       reset) take the free clock every cycle but load only after a host
       write, and their clocking is the largest idle share of the block's
       power.
     - minor
     - Each shadow runs on a clock gate of its own (clock_gate, enabled by
       the global load and by the energy write), which scan_en opens in
       shift. The reset stays asynchronous and needs no clock.
     - all bench runs; scan-sim; make equiv; sign-off clocks and slack
