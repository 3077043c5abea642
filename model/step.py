# =============================================================================
# step.py  Whole step, chain and ring of the reference model
# =============================================================================

from fixed import signed, unsigned
from integrator import integrate
from settle import settle_all
from shake import shake_all
from reduce import ChainCopy, kinetic_energy, residual_max

TYPE_MASK   = 0xF
KIND_WATER  = 1
RING_STAGES = 2


# =============================================================================
# Memory and stream words
# =============================================================================

def pack3(values):
    word = 0
    for c, value in enumerate(values):
        word |= unsigned(value, 32) << (32 * c)
    return word


def unpack3(word):
    return [signed(word >> (32 * c), 32) for c in range(3)]


def position_word(state, atom):
    return (state["ptag"][atom] << 96) | pack3(state["pos"][atom])


def velocity_word(state, atom):
    return (state["vspare"][atom] << 96) | pack3(state["vel"][atom])


def force_word(force, atom, parity):
    return (parity << 105) | (atom << 96) | pack3(force)


def stream_word(state, atom, parity):
    kind = state["ptag"][atom] & TYPE_MASK
    return (kind << 106) | (parity << 105) | (atom << 96) | pack3(state["pos"][atom])


def load_state(position_words, velocity_words):
    return {
        "pos":    [unpack3(word) for word in position_words],
        "vel":    [unpack3(word) for word in velocity_words],
        "ptag":   [(word >> 96) & 0xFFFFFFFF for word in position_words],
        "vspare": [(word >> 96) & 0xFFFFFFFF for word in velocity_words],
    }


# =============================================================================
# Step
# =============================================================================

def run_step(state, forces, topo, bpar, params):
    count = params["atom_count"]
    parity = params["step_tag"] & 1

    # phase 1, kick and drift
    integrate(state, forces, params)

    # phase 2, waters and groups touch disjoint atoms
    settle_all(state, topo, params)
    iterations, residuals, capped = shake_all(state, topo, bpar, params)

    # phase 3, stream out and kinetic energy
    return {
        "energy":     kinetic_energy(state, params, count),
        "residual":   residual_max(residuals),
        "iterations": iterations,
        "batches":    residuals,
        "iter_cap":   capped,
        "stream":     [stream_word(state, atom, parity) for atom in range(count)],
    }


# =============================================================================
# Ring
# =============================================================================

def ring(words_by_cycle, stages=RING_STAGES):
    """Output of each cycle for the input of each cycle, None where idle."""
    return [None] * stages + list(words_by_cycle[:len(words_by_cycle) - stages])


# =============================================================================
# Chain
# =============================================================================

class ChainScript:
    """Chain of one copy driven by events spread apart in time.

    The events are far enough apart that the order of the chain words does
    not depend on cycle timing. Each call returns the words that leave
    red_out because of its event.
    """

    SPACING = 8

    def __init__(self):
        self.copy = ChainCopy()
        self.active = True
        self.enable = False
        self.head = False
        self.energy = 0
        self.residual = 0

    def _cycle(self, arrival=None, **events):
        return self.copy.cycle(arrival, active=self.active, enable=self.enable,
                               head=self.head, energy=self.energy,
                               residual=self.residual, **events)

    def _settle(self, first):
        words = [] if first is None else [first]
        for _ in range(self.SPACING):
            word = self._cycle()
            if word is not None:
                words.append(word)
        return words

    def arrive(self, word):
        return self._settle(self._cycle(word))

    def start(self, tag, head, enable):
        self.head = head
        self.enable = enable
        self.energy = 0
        self.residual = 0
        return self._settle(self._cycle(start=True, step_tag=tag))

    def end(self, energy, residual):
        self.energy = energy
        self.residual = residual
        return self._settle(self._cycle(step_end=True))

    def step(self, tag, head, enable, energy, residual):
        return self.start(tag, head, enable) + self.end(energy, residual)

    def core_reset(self):
        words = self.hold_reset(True)
        return words + self.hold_reset(False)

    def hold_reset(self, asserted):
        self.active = not asserted
        if asserted:
            self.enable = False
            self.head = False
        return self._settle(self._cycle())
