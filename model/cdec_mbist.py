"""Reference model of the MBIST read-data fold, MISR and March C- signatures."""

# Degree-32 row of Table 11.4, Principles of Testing Electronic Systems
# (Mourad and Zorian), chapter 11, section 11.2.3.3, as printed.
TABLE_11_4_DEGREE_32 = "1 + x + x^2 + x^22 + x^32"

TAP_CONSTANT = 0x00400007
DEGREE = 32
STATE_MASK = (1 << DEGREE) - 1

# 2^32 - 1 in primes
ORDER_FACTORS = (3, 5, 17, 257, 65537)


# GF(2) polynomial arithmetic on ints, bit i = coefficient of x^i

def parse_polynomial(text):
    value = 0
    for term in text.replace(" ", "").split("+"):
        if term == "1":
            exponent = 0
        elif term == "x":
            exponent = 1
        elif term.startswith("x^"):
            exponent = int(term[2:])
        else:
            raise ValueError(f"unreadable term {term!r}")
        if value >> exponent & 1:
            raise ValueError(f"term {term!r} given twice")
        value |= 1 << exponent
    return value


def degree(polynomial):
    return polynomial.bit_length() - 1


def poly_mod(value, modulus):
    shift = degree(modulus)
    while value and degree(value) >= shift:
        value ^= modulus << (degree(value) - shift)
    return value


def poly_mul(left, right):
    product = 0
    while right:
        if right & 1:
            product ^= left
        left <<= 1
        right >>= 1
    return product


def poly_mulmod(left, right, modulus):
    return poly_mod(poly_mul(left, right), modulus)


def poly_powmod(base, exponent, modulus):
    result = 1
    base = poly_mod(base, modulus)
    while exponent:
        if exponent & 1:
            result = poly_mulmod(result, base, modulus)
        base = poly_mulmod(base, base, modulus)
        exponent >>= 1
    return poly_mod(result, modulus)


def poly_gcd(left, right):
    while right:
        left, right = right, poly_mod(left, right)
    return left


def is_prime(number):
    if number < 2:
        return False
    divisor = 2
    while divisor * divisor <= number:
        if number % divisor == 0:
            return False
        divisor += 1
    return True


def primitivity_proof(polynomial, order_factors, degree_factors):
    """Steps of the proof that polynomial is primitive, as (claim, holds) pairs.

    order_factors are the distinct primes of 2^n - 1, degree_factors those of n.
    """
    n = degree(polynomial)
    order = (1 << n) - 1
    x = 0b10
    steps = []

    product = 1
    for prime in order_factors:
        product *= prime
    steps.append((f"2^{n} - 1 = {' * '.join(map(str, order_factors))}", product == order))
    for prime in order_factors:
        steps.append((f"{prime} is prime", is_prime(prime)))

    steps.append(("constant term is 1", polynomial & 1 == 1))
    steps.append((f"x^(2^{n} - 1) = 1 mod P", poly_powmod(x, order, polynomial) == 1))
    for prime in order_factors:
        residue = poly_powmod(x, order // prime, polynomial)
        steps.append((f"x^((2^{n} - 1) / {prime}) != 1 mod P", residue != 1))

    for prime in degree_factors:
        power = poly_powmod(x, 1 << (n // prime), polynomial)
        common = poly_gcd(power ^ x, polynomial)
        steps.append((f"gcd(x^(2^{n // prime}) - x, P) = 1", common == 1))
    return steps


def is_primitive(polynomial, order_factors, degree_factors):
    return all(holds for _, holds in primitivity_proof(polynomial, order_factors, degree_factors))


POLYNOMIAL = (1 << DEGREE) | TAP_CONSTANT


# Fold and MISR

def fold(word, width, polynomial=POLYNOMIAL):
    """XOR of g_k * x^k mod P over the 32-bit groups of a read word."""
    folded = 0
    for group_number in range(width // DEGREE):
        group = (word >> (DEGREE * group_number)) & STATE_MASK
        folded ^= poly_mulmod(group, 1 << group_number, polynomial)
    return folded


def misr_step(state, data, polynomial=POLYNOMIAL):
    return poly_mod(state << 1, polynomial) ^ data


# March C-

ADDRESSES = 128
MARCH_C_MINUS = (
    ("up", ("w0",)),
    ("up", ("r0", "w1")),
    ("up", ("r1", "w0")),
    ("down", ("r0", "w1")),
    ("down", ("r1", "w0")),
    ("up", ("r0",)),
)

MACROS = (
    ("u_tile_buf.u_ram0", 128, 64),
    ("u_tile_buf.u_ram1", 128, 64),
    ("u_tile_buf.u_ram2", 128, 64),
    ("u_tile_buf.u_ram3", 128, 64),
    ("u_slice0.u_color_ram", 64, 256),
    ("u_slice0.u_index_ram", 128, 64),
    ("u_slice1.u_color_ram", 64, 256),
    ("u_slice1.u_index_ram", 128, 64),
    ("u_slice2.u_color_ram", 64, 256),
    ("u_slice2.u_index_ram", 128, 64),
    ("u_slice3.u_color_ram", 64, 256),
    ("u_slice3.u_index_ram", 128, 64),
)


def march_operations(elements=MARCH_C_MINUS):
    for direction, operations in elements:
        addresses = range(ADDRESSES) if direction == "up" else range(ADDRESSES - 1, -1, -1)
        for address in addresses:
            for operation in operations:
                yield address, operation


def run_march(depth, width, read_stuck_at_zero=False, elements=MARCH_C_MINUS,
              fold_function=fold, polynomial=POLYNOMIAL):
    """Signature and fail flag of one collar over a whole March C- run."""
    ones = (1 << width) - 1
    memory = [0] * depth
    state = 0
    fail = False
    for address, operation in march_operations(elements):
        if address >= depth:
            continue
        background = ones if operation[1] == "1" else 0
        if operation[0] == "w":
            memory[address] = background
            continue
        data = 0 if read_stuck_at_zero else memory[address]
        fail |= data != background
        state = misr_step(state, fold_function(data, width, polynomial), polynomial)
    return state, fail


def signatures(read_stuck_at_zero=False):
    return [run_march(depth, width, read_stuck_at_zero)[0] for _, depth, width in MACROS]


if __name__ == "__main__":
    for step, holds in primitivity_proof(POLYNOMIAL, ORDER_FACTORS, (2,)):
        print(f"{'holds' if holds else 'FAILS'}  {step}")
    print(f"tap constant 0x{TAP_CONSTANT:08x}, table row 0x{parse_polynomial(TABLE_11_4_DEGREE_32):09x}")
    for number, ((name, depth, width), good, stuck) in enumerate(
            zip(MACROS, signatures(), signatures(True))):
        print(f"{number:2d} {name:22s} {depth:3d}x{width:<3d} good 0x{good:08x} stuck 0x{stuck:08x}")
