# Scheduler read path, extent compare and FIFO pointers

Three paths of attempt 7 (`runs/pnr_full_7.md`) were shortened in RTL at commit db1724c, before the release run.

* Register reads. The scheduler timed its register answers from the held request of the register handshake through the whole read multiplexer into `reg_rsp`, 8.142 ns routed against the 8.0 ns of the clock and reset plan, and the same path limited the scheduler timed alone. The scheduler now copies the request address into `read_addr` every cycle, registers one word per address group (slot results, network status, counters, the other registers) and selects the group in a second cycle, so reads answer two cycles after `reg_valid` instead of one. The handshake holds the request from two cycles before it raises `reg_valid`, so the copy equals the request whenever it is used, which a simulation check asserts. Writes still act, and are answered, from the request itself.
* Extent compare. The check's limit was built from the held `range_tight_held` flag and compared with a carry chain, which routed 3.2 ns from the flag to the chain. The two constant limits, 2^31 and 2^31 - 32, are now tested by reductions of the held sum, and a simulation check compares the result with the plain compare on every cycle of the check.
* Dual-clock FIFO. Channel 1's read-return push went through the binary increment and the Gray code of the write pointer into the full flag (8.26 ns, 71% routing). `ovf_async_fifo` now holds the next pointer of each side, its Gray code and the full or empty test for both outcomes in registers, so a push or pop only selects between held values. A simulation check asserts that the held pointers stay one ahead and in Gray code. The change serves every instance, the receive FIFOs of both MACs included, whose write side limited rgmii1_rxc in attempt 7.

## Checks

`tests/run_unit.sh` passed 15 of 15 testbenches and `TOP_PARTS=4 tests/run_top.sh build/top_fix ci` passed 51 of 51 cases on the changed RTL. Each new check was seen to fail on a planted fault in a scratch copy:

```
[core] %Error: ovf_scheduler.sv:906: ... ovf_scheduler: extent compare 0 for 2147486304 against 2147483616
[core] %Error: ovf_scheduler.sv:912: ... ovf_scheduler: read address copy 0004, request 0000
[mac] %Error: ovf_async_fifo.sv:141: ... ovf_async_fifo: read pointers 1, 2 ahead, Gray 01, 02
```

The plants were the tight compare without its bit-31 term, an address copy with bit 2 inverted, and a read-side Gray pointer loaded with the binary value.

## Timing alone

`SEED=n OOC_JOBS=2 flow/ooc_all.sh build/ooc8_sN scheduler mac`, ports registered, target 166.7 MHz:

| Unit and clock | Before, seeds 1 / 2 / 3 | db1724c, seeds 1 / 2 / 3 |
|---|---|---|
| scheduler, clk | 146.2 / 151.2 / 158.1 MHz | 172.1 / 163.4 / 169.7 MHz |
| MAC, core_clk | 170.5 / 189.8 / 177.7 MHz | 193.6 / 194.0 / 191.2 MHz |
| MAC, rgmii_rxc | 207.0 / 192.2 / 223.2 MHz | 231.1 / 224.1 / 221.6 MHz |

The scheduler's 2,054 LUTs and 2,760 flip-flops include the wrapper's port registers. Its seed 2 still misses by 2%, now on the slot-word level of the read path: `read_addr` through the LUT-RAM read of `result_count` and the slot's result and status gates to `slot_word`, six LUT levels. The channel FIFO has no unit of its own in `flow/ooc_all.sh`, so the read-return push was not timed alone.
