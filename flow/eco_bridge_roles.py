"""The bridge fix replaces no base signal: its changed endpoints take copies of their new cones."""

from eco_roles import bias as released_bias

# The released bias draws its values in the order of the register names, so a register that
# only the fix holds would shift every later draw. It is taken out while the others are drawn.
FIX_REGISTERS = ('\\u_bridge.refuse_waiting',)


def bias(registers, salt):
    added = {key: registers.pop(key) for key in FIX_REGISTERS if key in registers}
    released_bias(registers, salt)
    registers.update(added)


def roles(base, base_values, base_registers, revised, revised_values, revised_registers):
    return []
