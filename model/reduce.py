# =============================================================================
# reduce.py  Kinetic energy sum and reduction chain rules
# =============================================================================

from fixed import rnd, sat, usat

TYPE_MASK = 0xF
KE_MAX = (1 << 32) - 1
COUNT_MAX = 15

# own step of a copy
NONE = 0
RUN = 1
DONE = 2


# =============================================================================
# Kinetic energy
# =============================================================================

def atom_energy(velocity, half_mass):
    square = 0
    for component in velocity:
        reduced = sat(rnd(component, 8), 24)
        square += reduced * reduced
    return rnd(square * half_mass, 32)


def kinetic_energy(state, params, count):
    total = 0
    for atom in range(count):
        kind = state["ptag"][atom] & TYPE_MASK
        energy = atom_energy(state["vel"][atom], params["half_mass"][kind])
        total = usat(total + energy, 32)
    return total


def residual_max(values):
    return max(values, default=0)


# =============================================================================
# Chain word
# =============================================================================

def chain_word(tag, count, energy, residual):
    return ((tag & 0xF) << 60) | ((count & 0xF) << 56) \
        | ((energy & KE_MAX) << 24) | (residual & 0xFFFFFF)


def chain_fields(word):
    return {
        "tag": (word >> 60) & 0xF,
        "count": (word >> 56) & 0xF,
        "energy": (word >> 24) & KE_MAX,
        "residual": word & 0xFFFFFF,
    }


def chain_combine(word, energy, residual):
    fields = chain_fields(word)
    return chain_word(fields["tag"],
                      min(fields["count"] + 1, COUNT_MAX),
                      usat(fields["energy"] + energy, 32),
                      max(fields["residual"], residual))


def tag_of(word):
    return (word >> 60) & 0xF


def tag_newer(arriving, own):
    return 1 <= ((arriving - own) & 0xF) <= 7


# =============================================================================
# One copy on the chain, cycle by cycle
# =============================================================================

class ChainCopy:
    """Chain logic of one copy, one call per core clock cycle.

    The arrival is the word in the south edge register (one cycle after it is
    on red_in); the returned word is loaded into the north edge register and
    shows on red_out in the next cycle. energy and residual are the copy's
    ke_sum and res_max in the cycle of the call.
    """

    def __init__(self):
        self.held = None
        self.reset_core()

    def reset_core(self):
        self.own = NONE
        self.own_tag = 0
        self.head_pending = False

    def cycle(self, arrival, *, active, enable, head, start=False,
              step_end=False, step_tag=0, energy=0, residual=0):
        if not active:
            self.reset_core()

        participating = active and enable
        combining = participating and not head
        held = self.held
        own_tag = self.own_tag

        combinable = (combining and self.own == DONE and held is not None
                      and tag_of(held) == own_tag)
        if combinable:
            held_out = chain_combine(held, energy, residual)
        else:
            held_out = held

        stale = held is not None and (
            not combining
            or (self.own != NONE and tag_of(held) != own_tag
                and not tag_newer(tag_of(held), own_tag)))

        out = None
        own_next = self.own
        held_next = held
        head_next = self.head_pending

        # stale own total
        if self.own == DONE and held is not None and tag_newer(tag_of(held), own_tag):
            own_next = NONE

        # arriving word
        if arrival is not None:
            tag = tag_of(arrival)
            if not combining:
                out = arrival
            elif held is not None:
                if tag_newer(tag, tag_of(held)):
                    out = held_out
                    held_next = arrival
                    if combinable:
                        own_next = NONE
                else:
                    out = arrival
            elif self.own == DONE and tag == own_tag:
                out = chain_combine(arrival, energy, residual)
                own_next = NONE
            elif self.own == DONE and tag_newer(tag, own_tag):
                held_next = arrival
                own_next = NONE
            elif self.own == RUN and (tag == own_tag or tag_newer(tag, own_tag)):
                held_next = arrival
            else:
                out = arrival

        # own words in a free cycle
        else:
            if self.head_pending:
                out = chain_word(own_tag, 1, energy, residual)
                head_next = False
            elif combinable:
                out = held_out
                held_next = None
                own_next = NONE
            elif stale:
                out = held
                held_next = None

        # step events
        if step_end and self.own == RUN:
            own_next = DONE
            if participating and head:
                head_next = True

        if start:
            own_next = RUN
            self.own_tag = step_tag & 0xF

        if active:
            self.own = own_next
            self.head_pending = head_next
        self.held = held_next
        return out
