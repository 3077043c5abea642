#!/usr/bin/env python3
# =============================================================================
# gen_vectors.py  Vectors for the datapath unit benches
# =============================================================================

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

from fixed import unsigned, usat                                          # noqa: E402
from integrator import integrate                                          # noqa: E402
from reduce import ChainCopy, atom_energy, chain_word, kinetic_energy     # noqa: E402

ATOMS = 512
MAX32 = (1 << 31) - 1
MIN32 = -(1 << 31)


# =============================================================================
# Files
# =============================================================================

def write_hex(path, values, width):
    digits = (width + 3) // 4
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{unsigned(value, width):0{digits}x}\n")


def pack(components, upper):
    word = 0
    for index, value in enumerate(components):
        word |= unsigned(value, 32) << (32 * index)
    return word | (unsigned(upper, 32) << 96)


# =============================================================================
# Integrator cases
# =============================================================================

def random_state(generator, count, velocity_bits, position_bits):
    state = {"pos": [], "vel": [], "ptag": [], "vspare": []}
    for atom in range(ATOMS):
        kind = generator.randrange(16)
        group = generator.randrange(512)
        state["ptag"].append(kind | (atom << 4) | (group << 13))
        state["vspare"].append(generator.getrandbits(32))
        state["pos"].append([generator.randint(-(1 << position_bits), (1 << position_bits) - 1)
                             for _ in range(3)])
        state["vel"].append([generator.randint(-(1 << velocity_bits), (1 << velocity_bits) - 1)
                             for _ in range(3)])
    return state


def integrator_case(directory, state, forces, params):
    os.makedirs(directory, exist_ok=True)
    for values in state["pos"] + state["vel"] + forces:
        assert all(MIN32 <= value <= MAX32 for value in values)
    before_pos = [pack(state["pos"][a], state["ptag"][a]) for a in range(ATOMS)]
    before_vel = [pack(state["vel"][a], state["vspare"][a]) for a in range(ATOMS)]
    work = {key: [list(item) if isinstance(item, list) else item for item in value]
            for key, value in state.items()}
    integrate(work, forces, params)
    after_pos = [pack(work["pos"][a], work["ptag"][a]) for a in range(ATOMS)]
    after_vel = [pack(work["vel"][a], work["vspare"][a]) for a in range(ATOMS)]

    # a second step with the same forces checks the restart
    integrate(work, forces, params)
    second_pos = [pack(work["pos"][a], work["ptag"][a]) for a in range(ATOMS)]
    second_vel = [pack(work["vel"][a], work["vspare"][a]) for a in range(ATOMS)]

    header = [params["atom_count"], params["first_step"], params["lambda_"], params["dt_q"]]
    header += params["kc"]
    write_hex(os.path.join(directory, "params.hex"), header, 32)
    write_hex(os.path.join(directory, "pos.hex"), before_pos, 128)
    write_hex(os.path.join(directory, "vel.hex"), before_vel, 128)
    write_hex(os.path.join(directory, "force.hex"),
              [pack(force, 0) & ((1 << 96) - 1) for force in forces], 96)
    write_hex(os.path.join(directory, "pos_expected.hex"), after_pos, 128)
    write_hex(os.path.join(directory, "vel_expected.hex"), after_vel, 128)
    write_hex(os.path.join(directory, "pos_second.hex"), second_pos, 128)
    write_hex(os.path.join(directory, "vel_second.hex"), second_vel, 128)


def integrator_cases(root):
    generator = random.Random(11)

    # random values over the whole range
    state = random_state(generator, ATOMS, 31, 31)
    forces = [[generator.randint(MIN32, MAX32) for _ in range(3)] for _ in range(ATOMS)]
    params = {"atom_count": 512, "first_step": 0,
              "lambda_": generator.randrange(1 << 24), "dt_q": generator.randrange(1 << 16),
              "kc": [generator.randrange(1 << 24) for _ in range(16)]}
    integrator_case(os.path.join(root, "int_random"), state, forces, params)

    # realistic magnitudes, first step, odd count
    state = random_state(generator, ATOMS, 26, 30)
    forces = [[generator.randint(-(1 << 24), 1 << 24) for _ in range(3)] for _ in range(ATOMS)]
    params = {"atom_count": 301, "first_step": 1, "lambda_": (1 << 22) - 517, "dt_q": 33554 >> 4,
              "kc": [generator.randrange(1 << 18) for _ in range(16)]}
    integrator_case(os.path.join(root, "int_first"), state, forces, params)

    # saturation at every stage
    state = random_state(generator, ATOMS, 31, 31)
    for atom in range(ATOMS):
        for axis in range(3):
            choice = generator.randrange(4)
            state["vel"][atom][axis] = [MAX32, MIN32, MAX32 - 5, MIN32 + 5][choice]
            state["pos"][atom][axis] = [MAX32, MIN32, MAX32 - 3, MIN32 + 3][generator.randrange(4)]
    forces = [[generator.choice([MAX32, MIN32, 1 << 30, -(1 << 30)]) for _ in range(3)]
              for _ in range(ATOMS)]
    params = {"atom_count": 512, "first_step": 0, "lambda_": (1 << 24) - 1, "dt_q": (1 << 16) - 1,
              "kc": [(1 << 24) - 1 - kind for kind in range(16)]}
    integrator_case(os.path.join(root, "int_saturate"), state, forces, params)

    # rounding ties: unit factors make every product an exact tie
    state = random_state(generator, ATOMS, 20, 28)
    forces = []
    for atom in range(ATOMS):
        odd = [2 * generator.randrange(-2000, 2000) + 1 for _ in range(3)]
        forces.append([value << 19 for value in odd])
        for axis in range(3):
            state["vel"][atom][axis] = (2 * generator.randrange(-300, 300) + 1) << 21
    params = {"atom_count": 512, "first_step": 0, "lambda_": 1, "dt_q": 1, "kc": [1] * 16}
    integrator_case(os.path.join(root, "int_ties"), state, forces, params)

    # ties in the thermostat product: first step, unit scale
    state = random_state(generator, ATOMS, 20, 28)
    for atom in range(ATOMS):
        for axis in range(3):
            state["vel"][atom][axis] = (2 * generator.randrange(-500, 500) + 1) << 21
    forces = [[generator.randint(MIN32, MAX32) for _ in range(3)] for _ in range(ATOMS)]
    params = {"atom_count": 512, "first_step": 1, "lambda_": 1, "dt_q": 1, "kc": [0] * 16}
    integrator_case(os.path.join(root, "int_ties_scale"), state, forces, params)

    # ties in the drift product: no kick, scale 1.0
    state = random_state(generator, ATOMS, 20, 30)
    for atom in range(ATOMS):
        for axis in range(3):
            state["vel"][atom][axis] = (2 * generator.randrange(-128, 127) + 1) << 23
    params = {"atom_count": 512, "first_step": 0, "lambda_": 1 << 22, "dt_q": 1, "kc": [0] * 16}
    integrator_case(os.path.join(root, "int_ties_drift"), state, forces, params)

    # single atom
    state = random_state(generator, ATOMS, 28, 28)
    forces = [[generator.randint(MIN32, MAX32) for _ in range(3)] for _ in range(ATOMS)]
    params = {"atom_count": 1, "first_step": 0, "lambda_": 1 << 22, "dt_q": 1 << 12,
              "kc": [generator.randrange(1 << 24) for _ in range(16)]}
    integrator_case(os.path.join(root, "int_single"), state, forces, params)


# =============================================================================
# Stream controller and energy case
# =============================================================================

def force_word(atom, parity, force):
    return pack(force, 0) & ((1 << 96) - 1) | (atom << 96) | (parity << 105)


def stream_case(root):
    generator = random.Random(23)
    directory = os.path.join(root, "stream")
    os.makedirs(directory, exist_ok=True)
    count = 389
    parity = 1

    # moderate speeds keep the sum below saturation; type 5 carries the
    # extreme velocities with a small mass, and odd multiples of 128 are ties
    state = random_state(generator, ATOMS, 26, 31)
    for atom in range(0, ATOMS, 7):
        state["vel"][atom] = [MAX32, MIN32, generator.choice([MAX32, MIN32])]
        state["ptag"][atom] = (state["ptag"][atom] & ~0xF) | 5
    for atom in range(3, ATOMS, 11):
        state["vel"][atom] = [(2 * generator.randrange(-4000, 4000) + 1) << 7 for _ in range(3)]
    half_mass = [generator.randrange(1 << 16) for _ in range(16)]
    half_mass[5] = 200
    half_mass[6] = (1 << 16) - 1

    forces = [[generator.randint(MIN32, MAX32) for _ in range(3)] for _ in range(count)]

    # stream with stale words, wrong parity, repeats and words past the count
    stream = []
    drops = 0
    for atom in range(150, 160):
        stream.append(force_word(atom, parity, forces[0]))
        drops += 1
    for atom in range(count):
        roll = generator.random()
        if roll < 0.04:
            stream.append(force_word(atom, 1 - parity, forces[atom]))
            drops += 1
        elif roll < 0.08 and atom > 0:
            stream.append(force_word(atom - 1, parity, forces[atom - 1]))
            drops += 1
        elif roll < 0.10:
            stream.append(force_word((atom + 3) % ATOMS, parity, forces[atom]))
            drops += 1
        stream.append(force_word(atom, parity, forces[atom]))
    for atom in range(count, count + 4):
        stream.append(force_word(atom, parity, forces[0]))
        drops += 1

    energy = kinetic_energy(state, {"half_mass": half_mass}, count)
    assert energy < (1 << 32) - 1

    header = [count, parity, len(stream), drops, energy] + half_mass
    write_hex(os.path.join(directory, "params.hex"), header, 32)
    write_hex(os.path.join(directory, "pos.hex"),
              [pack(state["pos"][a], state["ptag"][a]) for a in range(ATOMS)], 128)
    write_hex(os.path.join(directory, "vel.hex"),
              [pack(state["vel"][a], state["vspare"][a]) for a in range(ATOMS)], 128)
    write_hex(os.path.join(directory, "force_in.hex"), stream, 128)
    write_hex(os.path.join(directory, "force_expected.hex"),
              [pack(force, 0) & ((1 << 96) - 1) for force in forces], 96)


# =============================================================================
# Chain trace
# =============================================================================

ENERGY_LATENCY = 6


class Trace:
    def __init__(self, generator):
        self.generator = generator
        self.cycles = []
        self.rst_n = 0
        self.net_rst_n = 0
        self.active = 1
        self.enable = 1
        self.head = 0
        self.tag = 0

    def cycle(self, **fields):
        entry = {"rst_n": self.rst_n, "net_rst_n": self.net_rst_n, "active": self.active,
                 "enable": self.enable, "head": self.head, "tag": self.tag,
                 "start": 0, "end": 0, "res_valid": 0, "res": 0, "ke_valid": 0,
                 "vel": [0, 0, 0], "kind": 0, "in_valid": 0, "in_data": 0}
        entry.update(fields)
        self.cycles.append(entry)

    def idle(self, count):
        for _ in range(count):
            self.cycle()

    def arrive(self, tag, count, energy, residual):
        self.cycle(in_valid=1, in_data=chain_word(tag, count, energy, residual))

    def step(self, tag, atoms=3, residuals=2):
        self.tag = tag
        self.cycle(start=1)
        self.idle(2)
        for _ in range(atoms):
            velocity = [self.generator.randint(MIN32, MAX32) for _ in range(3)]
            self.cycle(ke_valid=1, vel=velocity, kind=self.generator.randrange(16))
        for _ in range(residuals):
            self.cycle(res_valid=1, res=self.generator.randrange(1 << 24))
        self.idle(ENERGY_LATENCY + 1)

    def end(self):
        self.cycle(end=1)


def chain_script(trace, generator):
    trace.idle(3)
    trace.net_rst_n = 1
    trace.idle(2)
    trace.rst_n = 1
    trace.idle(2)

    # head copy: own word at step end, arrivals pass
    trace.head = 1
    trace.step(3)
    trace.arrive(2, 1, 100, 5)
    trace.end()
    trace.idle(4)
    trace.arrive(3, 2, 7, 9)
    trace.idle(3)

    # own end first, then the same tag
    trace.head = 0
    trace.step(4)
    trace.end()
    trace.idle(3)
    trace.arrive(4, 1, 1000, 0xFFFFFF)
    trace.idle(3)

    # word first, then own end; an older word passes meanwhile
    trace.step(5)
    trace.arrive(5, 3, 0xFFFFFFF0, 12)
    trace.idle(2)
    trace.arrive(4, 1, 1, 1)
    trace.end()
    trace.idle(4)

    # newer word discards a pending total
    trace.step(6)
    trace.end()
    trace.idle(2)
    trace.arrive(7, 2, 50, 60)
    trace.idle(3)
    trace.step(7)
    trace.end()
    trace.idle(4)

    # newer word while running, own total superseded, next step combines
    trace.step(8)
    trace.arrive(9, 1, 5, 5)
    trace.end()
    trace.idle(3)
    trace.step(9)
    trace.end()
    trace.idle(4)

    # a held word overtaken by a newer one
    trace.step(10)
    trace.arrive(10, 1, 5, 5)
    trace.arrive(11, 1, 6, 6)
    trace.idle(2)
    trace.end()
    trace.idle(3)
    trace.step(11)
    trace.end()
    trace.idle(3)

    # arrival in the cycle a combination is ready, count saturation
    trace.step(12)
    trace.arrive(12, 15, 3, 3)
    trace.cycle(end=1, in_valid=1, in_data=chain_word(11, 1, 2, 2))
    trace.arrive(1, 1, 2, 2)
    trace.idle(4)

    # head word waits for a cycle without an arrival
    trace.head = 1
    trace.step(13)
    trace.cycle(end=1, in_valid=1, in_data=chain_word(5, 1, 1, 1))
    trace.arrive(6, 1, 1, 1)
    trace.idle(3)
    trace.head = 0

    # core reset in the cycle after a head copy's step end sends nothing
    trace.head = 1
    trace.step(13)
    trace.end()
    trace.rst_n = 0
    trace.idle(2)
    trace.rst_n = 1
    trace.head = 0
    trace.idle(2)

    # idle copy and a disabled copy pass words
    trace.arrive(12, 4, 4, 4)
    trace.idle(2)
    trace.enable = 0
    trace.step(14)
    trace.arrive(14, 1, 1, 1)
    trace.end()
    trace.idle(3)
    trace.enable = 1

    # tag wrap from 15 to 0
    trace.step(15)
    trace.arrive(0, 1, 9, 9)
    trace.end()
    trace.idle(3)
    trace.step(0)
    trace.end()
    trace.idle(4)

    # core reset while holding flushes the word
    trace.step(1)
    trace.arrive(1, 2, 8, 8)
    trace.idle(2)
    trace.rst_n = 0
    trace.idle(2)
    trace.arrive(1, 3, 8, 8)
    trace.idle(2)
    trace.rst_n = 1
    trace.idle(3)

    # core_active low passes words
    trace.step(2)
    trace.active = 0
    trace.arrive(2, 1, 1, 1)
    trace.idle(2)
    trace.active = 1
    trace.idle(2)

    # random traffic
    for _ in range(400):
        roll = generator.random()
        if roll < 0.05:
            trace.step(generator.randrange(16), atoms=generator.randrange(4),
                       residuals=generator.randrange(3))
        elif roll < 0.12:
            trace.end()
        elif roll < 0.40:
            trace.arrive(generator.randrange(16), generator.randrange(16),
                         generator.getrandbits(32), generator.getrandbits(24))
        elif roll < 0.43:
            trace.head = generator.randrange(2)
            trace.idle(1)
        elif roll < 0.46:
            trace.enable = int(generator.random() < 0.8)
            trace.idle(1)
        elif roll < 0.48:
            trace.active = int(generator.random() < 0.7)
            trace.idle(1)
        elif roll < 0.49:
            trace.rst_n = 0
            trace.idle(generator.randrange(1, 4))
            trace.rst_n = 1
            trace.idle(1)
        else:
            trace.idle(1)
    trace.active = 1
    trace.enable = 1
    trace.idle(20)


def chain_case(root):
    generator = random.Random(37)
    directory = os.path.join(root, "chain")
    os.makedirs(directory, exist_ok=True)
    half_mass = [generator.randrange(1 << 16) for _ in range(16)]

    trace = Trace(generator)
    chain_script(trace, generator)

    copy = ChainCopy()
    energy_visible = [0] * (len(trace.cycles) + ENERGY_LATENCY + 2)
    energy = 0
    residual = 0
    arrival = None
    stimulus = []
    expected = []
    output = None
    updates = {}

    for time, entry in enumerate(trace.cycles):
        reset = not entry["rst_n"]

        # totals visible in this cycle
        energy += updates.pop(time, 0)
        energy = usat(energy, 32)
        if reset:
            energy = 0
            residual = 0
            updates = {}
        visible_energy = energy
        visible_residual = residual

        if entry["net_rst_n"]:
            output = copy.cycle(arrival,
                                active=bool(entry["rst_n"] and entry["active"]),
                                enable=bool(entry["enable"]), head=bool(entry["head"]),
                                start=bool(entry["start"]) and entry["rst_n"] and entry["active"],
                                step_end=bool(entry["end"]), step_tag=entry["tag"],
                                energy=visible_energy, residual=visible_residual)
        else:
            copy = ChainCopy()
            output = None

        # totals for the next cycle
        if not reset:
            if entry["start"]:
                energy = 0
                residual = 0
                updates.pop(time + 1, None)
            if entry["res_valid"]:
                residual = max(residual, entry["res"])
            if entry["ke_valid"]:
                amount = atom_energy(entry["vel"], half_mass[entry["kind"]])
                updates[time + ENERGY_LATENCY] = updates.get(time + ENERGY_LATENCY, 0) + amount

        arrival = chain_word_or_none(entry) if entry["net_rst_n"] else None

        word = 0
        for field, width in (("rst_n", 1), ("net_rst_n", 1), ("active", 1), ("enable", 1),
                             ("head", 1), ("start", 1), ("end", 1), ("tag", 4),
                             ("res_valid", 1), ("res", 24), ("ke_valid", 1), ("kind", 4),
                             ("in_valid", 1), ("in_data", 64)):
            word = (word << width) | (entry[field] & ((1 << width) - 1))
        for value in reversed(entry["vel"]):
            word = (word << 32) | unsigned(value, 32)
        stimulus.append(word)
        expected.append((1 << 64 | output) if output is not None else 0)

    header = [len(stimulus)] + half_mass
    write_hex(os.path.join(directory, "params.hex"), header, 32)
    write_hex(os.path.join(directory, "stimulus.hex"), stimulus, 108 + 96)
    write_hex(os.path.join(directory, "expected.hex"), expected, 65)


def chain_word_or_none(entry):
    return entry["in_data"] if entry["in_valid"] else None


def main():
    root = sys.argv[1] if len(sys.argv) > 1 else "vectors"
    integrator_cases(root)
    stream_case(root)
    chain_case(root)


if __name__ == "__main__":
    main()
