"""Base signals that rev B replaces, as functions of the registers.

The patch finds the base nets that carry the old function and the rev B nets that carry
the new one, and moves the loads that lead to changed registers from the first to the
second: the hit, which becomes the fire, and the release of the oldest unreleased row,
whose read window now ends by the slot of the last fired row.
"""

import numpy as np

HEADS = 4
PHASES = 4


class Registers:
    """register values of one netlist's simulation, one entry per pattern"""

    def __init__(self, netlist, values, registers):
        self.netlist = netlist
        self.values = values
        self.registers = registers

    def flag(self, name):
        out = []
        for index in range(2):
            q_net = self.netlist.instances[self.registers['\\' + name]][1]['Q']
            out.append(np.unpackbits(self.values[index][q_net].view(np.uint8), bitorder='little').astype(bool))
        return np.concatenate(out)

    def has(self, name):
        return '\\' + name in self.registers

    def word(self, name, width, offset=0):
        total = np.zeros(self.flag(f'{name}[{offset}]').shape, dtype=np.uint64)
        for bit in range(width):
            total |= self.flag(f'{name}[{offset + bit}]').astype(np.uint64) << np.uint64(bit)
        return total


def pack(flags):
    halves = np.split(flags.astype(np.uint8), 2)
    return np.concatenate([np.packbits(half, bitorder='little').view(np.uint64) for half in halves])


def roles(base, base_values, base_registers, revised, revised_values, revised_registers):
    old = Registers(base, base_values, base_registers)
    new = Registers(revised, revised_values, revised_registers)
    mask48 = np.uint64((1 << 48) - 1)
    found = []
    for head in range(HEADS):
        unit = f'u_head{head}.u_trigger'
        target = old.word(f'{unit}.target', 48)
        reached = np.zeros(target.shape, dtype=bool)
        for phase in range(PHASES):
            position = old.word(f'{unit}.phase_position', 48, 48 * phase)
            reached |= (((position - target) & mask48) >> np.uint64(47)) == 0
        hit = old.flag(f'{unit}.armed') & reached
        # the unreleased rows count hits, not fires, in rev B too
        counted = old.has(f'{unit}.unreleased[0]')
        found.append({'name': f'hit{head}', 'instance': unit, 'signature': pack(hit),
                      'keep': [f'{unit}.unreleased['] if counted else [], 'through_buffers': counted})

        # a base that counts the unreleased rows in a register of its own reads them from there
        def difference(registers):
            if registers.has(f'{unit}.unreleased[0]'):
                return registers.word(f'{unit}.unreleased', 16)
            hits = registers.word(f'{unit}.hit_count', 16)
            return (hits - registers.word(f'{unit}.release_count', 16)) & np.uint64(0xFFFF)

        def release(registers, window_over):
            released = registers.word(f'{unit}.release_count', 16)
            complete = registers.word(f'{unit}.slot_complete', 4)
            unreleased = difference(registers)
            slot_done = ((complete >> (released & np.uint64(3))) & np.uint64(1)) == 1
            return (unreleased != 0) & slot_done & window_over(registers, unreleased, released)

        def base_window(registers, unreleased, released):
            return (unreleased != 1) | (registers.word(f'{unit}.since_fire', 7) > 64)

        def revised_window(registers, unreleased, released):
            # the formatter's slot: the fire slot in the cycle after a fire, the held read slot after
            fire_q = registers.flag(f'{unit}.fire_q')
            sending = np.where(fire_q, registers.word(f'{unit}.fire_slot', 2),
                               registers.word(f'u_head{head}.u_formatter.read_slot', 2))
            since = registers.word(f'{unit}.since_fire', 7)
            return ~((since != 0) & (sending == (released & np.uint64(3)))) | (since > 64)

        # The release's base keeps the release net in a module of its own where it counts the
        # unreleased rows in a register. Otherwise the base folds the abort into its release net and
        # rev B does not, so the new net is an AND of parts: the part that both share, from the base
        # where it has it, and rev B's window.
        abort = ~old.flag(f'u_regfile.head_en[{head}]') | old.flag(f'u_regfile.head_start[{head}]')
        released = old.word(f'{unit}.release_count', 16)
        complete = old.word(f'{unit}.slot_complete', 4)
        outstanding = difference(old) != 0
        slot_done = ((complete >> (released & np.uint64(3))) & np.uint64(1)) == 1
        window = pack(revised_window(new, None, new.word(f'{unit}.release_count', 16)))
        found.append({'name': f'release{head}', 'instance': unit, 'through_buffers': counted,
                      'signature': pack(release(old, base_window) & (True if counted else ~abort)),
                      'new_options': [[pack(outstanding & slot_done & ~abort), window],
                                      [pack(outstanding & slot_done), pack(~abort), window],
                                      [pack(outstanding), pack(slot_done), pack(~abort), window],
                                      [pack(release(new, revised_window)), pack(~abort)]]})
    return found


def bias(registers, salt):
    """counters with long carries in a quarter of the patterns, and the hit and release counts
    near each other in half, so that short leads and carries into the high bits are drawn"""
    seed = sum(map(ord, salt))
    generator = np.random.default_rng(seed)

    def draw(words):
        return generator.integers(0, 2**64, words, dtype=np.uint64, endpoint=False)

    # near the reset state in an eighth of the patterns: every register 0 but a few
    keys = sorted(registers)
    words = registers[keys[0]].shape[0]
    sparse = draw(words) & draw(words) & draw(words)
    for key in keys:
        few = draw(words) & draw(words) & draw(words) & draw(words)
        registers[key] = (registers[key] & ~sparse) | (few & sparse)

    # every bus all zero in an eighth of the patterns and all one in another, so that decodes
    # such as a register address of 0 are drawn
    buses = {}
    for key in registers:
        if key.endswith(']'):
            buses.setdefault(key[:key.rindex('[')], []).append(key)
    for bus, keys in sorted(buses.items()):
        words = registers[keys[0]].shape[0]
        zeros = draw(words) & draw(words) & draw(words)
        ones = draw(words) & draw(words) & draw(words) & ~zeros
        small = draw(words) & draw(words) & draw(words) & ~zeros & ~ones
        for index, key in enumerate(sorted(keys, key=lambda name: int(name[name.rindex('[') + 1:-1]))):
            registers[key] = (registers[key] & ~zeros) | ones
            # a value under 64 in another eighth, such as a register's address
            if index >= 6:
                registers[key] &= ~small

    # register accesses in a quarter of the patterns: the global page's first eight words
    # (ID, control, gains, status, interrupt enables, slot status), writes and reads alike
    chosen = draw(words) & draw(words)
    word = [draw(words) for _ in range(3)]
    for bit in range(2, 13):
        key = f'\\u_bridge.held_address[{bit}]'
        value = word[bit - 2] if bit < 5 else np.zeros(words, np.uint64)
        registers[key] = (registers[key] & ~chosen) | (value & chosen)
    # the request taken by the clk side: seen low once, synchronized high, no ack, no read pending
    for key, level in (('\\u_bridge.req_low_seen', 1), ('\\u_bridge.u_req_sync.stage[1]', 1), ('\\u_bridge.ack', 0),
                       ('\\u_regfile.read_pending[0]', 0), ('\\u_regfile.read_pending[1]', 0)):
        if key in registers:
            registers[key] = (registers[key] | chosen) if level else (registers[key] & ~chosen)

    for head in range(HEADS):
        unit = f'\\u_head{head}.u_trigger'
        for name, width in (('hit_count', 16), ('release_count', 16), ('since_fire', 7)):
            words = registers[f'{unit}.{name}[0]'].shape[0]
            # a run of ones from bit 0 up to a random length
            running = draw(words) & draw(words)
            for bit in range(width):
                key = f'{unit}.{name}[{bit}]'
                registers[key] = running | registers[key]
                running &= draw(words) | draw(words) | draw(words)
        hits = [registers[f'{unit}.hit_count[{bit}]'] for bit in range(16)]
        words = hits[0].shape[0]
        choose = draw(words)
        lead = [draw(words) for _ in range(3)]
        # lead of 0 to 7 rows where chosen: release = hit - lead
        borrow = np.zeros(words, np.uint64)
        for bit in range(16):
            subtrahend = lead[bit] if bit < 3 else np.zeros(words, np.uint64)
            difference = hits[bit] ^ subtrahend ^ borrow
            borrow = (~hits[bit] & (subtrahend | borrow)) | (subtrahend & borrow)
            name = f'{unit}.release_count[{bit}]'
            registers[name] = (choose & difference) | (~choose & registers[name])
            # a base that counts the unreleased rows holds the same lead in that register
            name = f'{unit}.unreleased[{bit}]'
            if name in registers:
                registers[name] = (choose & subtrahend) | (~choose & registers[name])
