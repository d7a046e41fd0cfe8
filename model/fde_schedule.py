#!/usr/bin/env python3
# ============================================================================
# fde_schedule.py
# Slot schedule model of luangwa-fde
# ============================================================================

import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fde_model as fde


def slot_cycles(n):
    return fde.transform_cycles(n)


# ============================================================================
# Single-carrier round
# ============================================================================

# Round r serves blocks 4r .. 4r+3. Entries are (engine job, block offset) and (readout job,
# block offset) per partition, offsets relative to 4r.
SC_ROUND = [
    [(("ifft", -2), ("read", -1)), (("fft", 0), ("read", -1)),
     (("fft", 0), ("read", -1)), (("fft", 0), ("output", -3))],
    [(("fft", 0), ("output", -2)), (("ifft", -1), ("read", 0)),
     (("fft", 1), ("read", 0)), (("fft", 1), ("read", 0))],
    [(("fft", 1), ("read", 0)), (("fft", 1), ("output", -1)),
     (("fft", 2), ("read", 1)), (("fft", 2), ("read", 1))],
    [(("fft", 2), ("read", 1)), (("fft", 2), ("read", 1)),
     (("ifft", 0), ("read", 2)), (("fft", 3), ("read", 2))],
    [(("fft", 3), ("read", 2)), (("fft", 3), ("read", 2)),
     (("fft", 3), ("output", 0)), (("ifft", 1), ("read", 3))],
]


def sc_slots(blocks):
    """Slot list from the mode start: slot 4 of round -1 first, empty blocks dropped."""
    slots = []
    round_index = -1
    slot_index = 4
    while True:
        engine = []
        readout = []
        for partition in range(4):
            (engine_job, engine_offset), (read_job, read_offset) = SC_ROUND[slot_index][partition]
            engine_block = 4 * round_index + engine_offset
            read_block = 4 * round_index + read_offset
            engine.append((engine_job, engine_block) if 0 <= engine_block < blocks else None)
            readout.append((read_job, read_block) if 0 <= read_block < blocks else None)
        slots.append({"round": round_index, "slot": slot_index, "engine": engine, "readout": readout})
        if round_index * 4 - 3 >= blocks and all(job is None for job in engine + readout):
            break
        slot_index += 1
        if slot_index == 5:
            slot_index = 0
            round_index += 1

    # Refill of a slot is the engine job of the next one, loads come from the combiner
    for index, slot in enumerate(slots):
        following = slots[index + 1]["engine"] if index + 1 < len(slots) else [None] * 4
        slot["refill"] = [None if job is None else ("fill" if job[0] == "fft" else "load", job[1])
                          for job in following]
    while slots and all(job is None for s in ("engine", "readout", "refill") for job in slots[-1][s]):
        slots.pop()
    return slots


def check_sc(slots, blocks):
    """Data flow checks of the round. Returns the staging split per block."""
    done = {}
    split = {}
    staging = None
    for index, slot in enumerate(slots):
        readers = {}
        for partition in range(4):
            engine = slot["engine"][partition]
            if engine is not None:
                kind, block = engine
                source = "fill" if kind == "fft" else "load"
                assert done.get((source, partition, block)) == index - 1, (index, partition, engine)
                done[(kind, partition, block)] = index
            read = slot["readout"][partition]
            if read is not None:
                kind, block = read
                source = "fft" if kind == "read" else "ifft"
                assert done.get((source, partition, block)) == index - 1, (index, partition, read)
                if kind == "read":
                    assert partition not in readers.get(block, [])
                    readers.setdefault(block, []).append(partition)
                else:
                    done[("output", block)] = index
            refill = slot["refill"][partition]
            if refill is not None and refill[0] == "fill":
                done[("fill", partition, refill[1])] = index

        # One staging partial at a time, completed in the following slot
        assert len(readers) <= 2
        completed = None
        new_partial = None
        for block, partitions in sorted(readers.items()):
            if staging is not None and staging[0] == block:
                completed = block
                split[block] = (tuple(staging[1]), tuple(sorted(partitions)))
            elif len(partitions) == 4:
                completed = block
                split[block] = ((), tuple(sorted(partitions)))
            else:
                assert new_partial is None
                new_partial = (block, sorted(partitions))
        assert staging is None or completed == staging[0]
        staging = new_partial

        # Completed block goes to the partition that transforms it next
        if completed is not None:
            loads = [p for p in range(4) if slot["refill"][p] == ("load", completed)]
            assert len(loads) == 1, (index, completed)
            done[("load", loads[0], completed)] = index
        assert all(r is None or r[0] != "load" or r[1] == completed for r in slot["refill"])

    for block in range(blocks):
        assert ("output", block) in done, block
        assert sorted(split[block][0] + split[block][1]) == [0, 1, 2, 3]
    return split


def sc_timeline(n, blocks, turnaround=0, latency=0):
    slots = sc_slots(blocks)
    check_sc(slots, blocks)
    size = 1 << n
    time = 0
    first_output = {}
    for slot in slots:
        for job in slot["readout"]:
            if job is not None and job[0] == "output":
                first_output[job[1]] = time + latency
        has_transform = any(job is not None for job in slot["engine"])
        time += (slot_cycles(n) if has_transform else size) + turnaround
    return slots, first_output


def sc_block_cycles(n, turnaround=0, rounds=2):
    blocks = 4 * (rounds + 4)
    slots, first_output = sc_timeline(n, blocks, turnaround)

    # Outputs leave in slots 0, 1, 2 and 4 of a round, the first such whole round is skipped
    rounds_with_output = {}
    for slot in slots:
        if any(job is not None and job[0] == "output" for job in slot["readout"]):
            rounds_with_output.setdefault(slot["round"], set()).add(slot["slot"])
    full_round = min(r for r, seen in rounds_with_output.items() if seen == {0, 1, 2, 4})
    start_block = 4 * (full_round + 1) - 3
    end_block = start_block + 4 * rounds
    return (first_output[end_block] - first_output[start_block]) / (4 * rounds), start_block


# ============================================================================
# OFDM lockstep
# ============================================================================

def ofdm_timeline(sizes, turnaround=0, latency=0):
    """Block b is filled in slot b, transformed in slot b+1 and read out in slot b+2."""
    blocks = len(sizes)
    time = 0
    first_output = {}
    for slot in range(blocks + 2):
        jobs = []
        if slot < blocks:
            jobs.append(1 << sizes[slot])
        if 0 <= slot - 1 < blocks:
            jobs.append(slot_cycles(sizes[slot - 1]))
        if 0 <= slot - 2 < blocks:
            jobs.append((1 << sizes[slot - 2]) + latency)
            first_output[slot - 2] = time + latency
        time += max(jobs) + turnaround
    return first_output


def symbol_cycles(n, turnaround=0, blocks=8):
    first_output = ofdm_timeline([n] * blocks, turnaround)
    return first_output[blocks - 1] - first_output[blocks - 2]


def main():
    print("size   passes  T(N)  OFDM symbol_cycles  SC sc_block_cycles")
    for n in range(6, 11):
        cycles, _ = sc_block_cycles(n)
        print(f"{1 << n:5d}  {len(fde.pass_list(n, False)):6d}  {slot_cycles(n):4d}  "
              f"{symbol_cycles(n):18d}  {cycles:17.2f}")

    slots = sc_slots(12)
    split = check_sc(slots, 12)
    for block in range(4):
        assert split[block][0] == fde.SC_PARTIAL[block], (block, split[block])
    print()
    print("single-carrier round from the mode start (engine, readout and refill per partition)")
    for slot in slots[:11]:
        cells = []
        for partition in range(4):
            engine = slot["engine"][partition]
            read = slot["readout"][partition]
            refill = slot["refill"][partition]
            cell = ", ".join(f"{job[0]} {job[1]}" if job else "-" for job in (engine, read, refill))
            cells.append(f"{cell:25s}")
        print(f"  round {slot['round']:2d} slot {slot['slot']}  " + " ".join(cells))
    print("staging split (partial, completion) by block mod 4: " +
          ", ".join(f"{b}: {split[b][0]} then {split[b][1]}" for b in range(4)))

    cycles, start_block = sc_block_cycles(10)
    print()
    print(f"symbol_cycles   {symbol_cycles(10)}     (OFDM, 1,024 points, zero turnaround)")
    print(f"sc_block_cycles {cycles:.2f}  (single carrier, 1,024 points, blocks {start_block} "
          f"to {start_block + 8}, m = 2, zero turnaround)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
