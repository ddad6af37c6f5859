"""Sustained fill rate of the bank scatter against the depth of the bank queues."""

import collections
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import t2_demap_model as model  # noqa: E402

NUM_BANKS = 8
CELLS_PER_BEAT = 4
SERVICE_CYCLES = 2
FIFO_BEATS = 16
CLK_NS = 0.943
ACLK_NS = 1.25
DEPTHS = (2, 4, 6, 8, 12, 16)
CYCLES_PER_POINT = 3
BLOCK_OVERHEAD = 200

BLOCKS = [
    ("256-QAM 64K", 3),
    ("QPSK 64K", 0),
]

# beat interval in clk cycles, None for a beat on every cycle
OFFERS = [
    ("every cycle", None),
    ("fabric rate", ACLK_NS / CLK_NS),
]


def bank(address):
    return (address // 2) % NUM_BANKS


def beat_loads(addresses):
    return [collections.Counter(bank(a) for a in addresses[n:n + CELLS_PER_BEAT])
            for n in range(0, len(addresses), CELLS_PER_BEAT)]


def fill_cycles(addresses, depth, interval):
    """Cycles from the first beat offered to the last bank write, or None if some beat never fits."""
    beats = beat_loads(addresses)
    if any(max(load.values()) > depth for load in beats):
        return None

    waiting = [0] * NUM_BANKS
    busy = [0] * NUM_BANKS
    arrived = len(beats) if interval is None else 0
    next_edge = 0.0
    taken = 0
    finish = 0
    cycle = 0
    while taken < len(beats) or any(waiting):
        # The fabric is held while the crossing FIFO is full, so no beat is lost.
        if interval is not None:
            while next_edge <= cycle:
                if arrived < len(beats) and arrived - taken < FIFO_BEATS:
                    arrived += 1
                next_edge += interval

        # Queue space is the count at the start of the cycle, so a cell
        # leaving this cycle makes room for the next cycle only.
        space = [depth - count for count in waiting]

        # banks start their next cell
        for number in range(NUM_BANKS):
            if busy[number] == 0 and waiting[number]:
                waiting[number] -= 1
                busy[number] = SERVICE_CYCLES
                finish = max(finish, cycle + SERVICE_CYCLES)

        # take the next beat when every target queue has room
        if taken < arrived and all(count <= space[number] for number, count in beats[taken].items()):
            for number, count in beats[taken].items():
                waiting[number] += count
            taken += 1

        for number in range(NUM_BANKS):
            busy[number] = max(0, busy[number] - 1)
        cycle += 1
    return finish


def shifts(cells):
    return (0, 1, cells // 3, cells // 2 + 1, 2 * cells // 3)


def main():
    rows = []
    fills = {}
    for name, code in BLOCKS:
        cells = model.n_cells(code, True)
        orders = [model.permutation(cells, shift) for shift in shifts(cells)]
        loads = [beat_loads(order) for order in orders]
        crowded = [sum(1 for load in beat if max(load.values()) >= 3) for beat in loads]
        full = [sum(1 for load in beat if max(load.values()) == 4) for beat in loads]
        for offer, interval in OFFERS:
            figures = []
            for depth in DEPTHS:
                cycles = [fill_cycles(order, depth, interval) for order in orders]
                if None in cycles:
                    figures.append("stall")
                    continue
                mean = sum(cycles) / len(cycles)
                fills[(code, offer, depth)] = mean
                figures.append(f"{cells / mean:.3f} ({cells / max(cycles):.3f})")
            rows.append((f"{name} ({cells:,})", offer, figures))
        rows.append((f"{name} ({cells:,})", "beats of a block with 3 or more cells in one bank",
                     [f"{min(crowded)} to {max(crowded)}, with all 4 cells in one bank {min(full)} to {max(full)}"]))

    source_rate = CELLS_PER_BEAT * CLK_NS / ACLK_NS
    print("Fill rate in cells per clk cycle, mean (lowest) over shifts 0, 1, N/3, N/2+1, 2N/3.")
    print(f"Fabric rate: one beat every {ACLK_NS / CLK_NS:.4f} clk cycles, {source_rate:.3f} cells per cycle,")
    print(f"through a {FIFO_BEATS}-beat crossing FIFO. Each bank starts one cell every {SERVICE_CYCLES} cycles.")
    print()
    header = f"{'block':20} {'offer':12} " + " ".join(f"{'depth ' + str(depth):>15}" for depth in DEPTHS)
    print(header)
    for block, offer, figures in rows:
        if len(figures) == 1:
            print(f"{block:20} {offer}: {figures[0]}")
        else:
            print(f"{block:20} {offer:12} " + " ".join(f"{figure:>15}" for figure in figures))

    cells = model.n_cells(3, True)
    print()
    print(f"256-QAM 64K throughput in cells per 1000 cycles, fill then drain at {CYCLES_PER_POINT} cycles a point")
    print(f"and {BLOCK_OVERHEAD} cycles a block")
    print(f"{'offer':12} " + " ".join(f"{'depth ' + str(depth):>9}" for depth in DEPTHS))
    for offer, _ in OFFERS:
        figures = []
        for depth in DEPTHS:
            fill = fills.get((3, offer, depth))
            if fill is None:
                figures.append("stall")
            else:
                figures.append(f"{1000 * cells / (fill + CYCLES_PER_POINT * cells + BLOCK_OVERHEAD):.1f}")
        print(f"{offer:12} " + " ".join(f"{figure:>9}" for figure in figures))


if __name__ == "__main__":
    main()
