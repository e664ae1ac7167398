# Reference model

`cygnus_model.py` walks one job the way the block does, last byte first, and returns the
completion word, the message bytes and the lines that the walk read. Its inputs are the header
and descriptor tables, a sparse memory of 32-byte lines (a missing line reads as zero) and the
sets of lines whose reads or writes answer with an error. The first error in walk order sets the
status. `WRITE_ERROR` is given only after a clean walk, when a write burst over the message's
beats touches a faulty line. Every status other than `OK` gives a completion with start `E` and
length 0.

`gen_cases.py` builds schemas and object graphs, places them in memory, runs the model and writes
the test cases in the format read by the testbench. Seeds are fixed, so the output is the same on
every run. The object memory starts at `0x0000_1000_0000`, and `deep` and `stalls` also place
objects in higher regions, all below `0x4000_0000_0000`. Job `k` has its buffer end just below
`0x4000_0000_0000 + (k + 1) * 2^24`, so no buffer overlaps any object.

## Running

```
python3 model/gen_cases.py --out tests/cases
python3 -m pytest -q model
```

The generator can also be given case names to write only those. The tests need the `protobuf` and
`pytest` packages. They compare the model with hand-computed bytes, with the protocol-buffer
library over 300 random messages, and replay every case from its files alone. They also
regenerate each case and fail when the files in `tests/cases` differ from the generator's output.

## Cases

| Case | Jobs | Content |
|---|---|---|
| `random` | 40 | Random schema and graphs: every kind singular, repeated and packed, nesting to depth 4, a type of more than 64 fields, strings of 0 to 100 bytes, set presence bits with count 0, unused address and length bits set, offsets with low bits to be cleared |
| `review` | 30 | Directed messages: sibling after a submessage, repeated submessages, packed negative varints, scalars sharing a line with a string slot, empty strings, upper bitmap words, 128 and 129 frames, bad pointers, descriptors and headers, an empty type |
| `overflow` | 55 | One small message with buffer sizes cut before, at and inside every placement |
| `errors` | 26 | Read faults on presence words, scalars, strings and packed arrays, write faults on the first and last burst, every pairing of walk errors in order, and faults that pass a line's first read in a job and fail its later ones: on a reloaded presence line, on a slot line read twice, and on every line of a job that the line buffer must read once |
| `workload` | 3 | Throughput jobs, listed below |
| `stalls` | 26 | Smaller random jobs for the runs with random latency and ready, the last six with objects at `0x2AAA_5000_0000` and `0x1555_6000_0000` so that reads held in the AR skid carry address bits 32 to 45 at both values |
| `deep` | 16 | Trees nested 5 to 10 levels deep with objects spread over regions whose address bits 39 to 46 differ, and six jobs longer than the ring for the run with the write side held, in which the ring fills as a child at depth five closes or while the walker descends through pointers from each of the four flop slots |
| `scalar_two_lines`, `scalar_three_lines` | 1 each | The workload's scalar job again with 1,400 present fields of mixed scalar kinds, a 22-word bitmap in six lines and the slots in two or three lines, for the lowest scalar figure |
| `chains_SHAPE_1`, `chains_SHAPE_2` | 192 and 128 or 72 | Chains of one type at depths 5 to 7 and 8 and 128, each depth at every buffer end offset modulo 64 (eight of them at depth 128 except for the scalar shape). The shape is what follows each child in its parent: `scalar` (a `sint32`), `close` (nothing), `string`, `sibling` (another submessage) or `repeated` (the next element) |

## Workload jobs

| Job | Type | Figure | Content | Message length |
|---|---|---|---|---|
| 0 | 0 | `scalar_fields_per_kcycle` | 1,024 present scalar fields, positions 0 to 1,023 with field numbers 1 to 1,024, `int32` at even positions and `fixed32` at odd ones | 5,105 bytes in 1,024 records |
| 1 | 1 | `string_bytes_per_kcycle` | Nine streams of 38,661 payload bytes in total | 38,688 bytes |
| 2 | 2 | `packed_bytes_per_kcycle` | Four packed varint arrays of 32,768 payload bytes in total | 32,780 bytes |

The object of job 0 is aligned to 256 bytes. Its presence bitmap fills lines 0 to 3 of the object,
and all 1,024 slots lie in lines 4 and 5 (offsets 128 to 191, so 64 fields share each 4-byte
slot). The job reads 6 distinct lines.

After the load window the workload run also runs the jobs of `scalar_two_lines` and
`scalar_three_lines`, and `scalar_fields_per_kcycle` is the lowest of the three scalar figures.

The streams of job 1 are walked from field 9 down to field 1:

| Field | Kind | Elements | Payload bytes |
|---|---|---|---|
| 1 | `string` | | 4,500 |
| 2 | `bytes` | | 4,321 |
| 3 | packed `fixed32` | 1,100 | 4,400 |
| 4 | packed `fixed64` | 560 | 4,480 |
| 5 | packed `double` | 530 | 4,240 |
| 6 | packed `float` | 1,050 | 4,200 |
| 7 | packed `sfixed32` | 1,040 | 4,160 |
| 8 | packed `sfixed64` | 520 | 4,160 |
| 9 | packed `bool` | 4,200 | 4,200 |

Every field of job 2 is packed. The `int32` values lie in 2^21 to 2^28 - 1 and encode to four
bytes, and the `int64` values lie in 2^49 to 2^56 - 1 and encode to eight bytes.

| Field | Kind | Elements | Payload bytes |
|---|---|---|---|
| 1 | `int32` | 2,048 | 8,192 |
| 2 | `int64` | 1,024 | 8,192 |
| 3 | `int32` | 2,048 | 8,192 |
| 4 | `int64` | 1,024 | 8,192 |

Each workload buffer is 16 bytes larger than its message.
