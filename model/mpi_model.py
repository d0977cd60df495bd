"""Bit- and cycle-accurate reference model of mpi_engine."""

from collections import Counter

FIELD_BITS = 13
FIELD_MASK = (1 << FIELD_BITS) - 1
FIELD_MIN = -(1 << (FIELD_BITS - 1))
FIELD_MAX = (1 << (FIELD_BITS - 1)) - 1

PLAIN = 0
RESOLVED = 1
DISCARDED = 2
INVALID = 3

# Outputs whose depth, confidence and class the specification leaves open
UNKNOWN = "unknown"


# Pixel word

def _signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def unpack(word52):
    return tuple(_signed(word52 >> (FIELD_BITS * k), FIELD_BITS) for k in range(4))


def pack(i1, q1, i2, q2):
    word = 0
    for k, value in enumerate((i1, q1, i2, q2)):
        if not FIELD_MIN <= value <= FIELD_MAX:
            raise ValueError(f"field {k} out of range: {value}")
        word |= (value & FIELD_MASK) << (FIELD_BITS * k)
    return word


# Edge detector

OPPOSITE_PAIRS = ((3, 5), (1, 7), (0, 8), (2, 6))


def norm1(v, f):
    return abs(v[2 * f]) + abs(v[2 * f + 1])


def amplitude(v):
    return abs(v[0]) + abs(v[1]) + abs(v[2]) + abs(v[3])


def pair_steps(u, v, edge_amp, edge_cos):
    if abs(amplitude(u) - amplitude(v)) > edge_amp:
        return True
    for f in (0, 1):
        inner = u[2 * f] * v[2 * f] + u[2 * f + 1] * v[2 * f + 1]
        if 256 * inner < edge_cos * norm1(u, f) * norm1(v, f):
            return True
    return False


def edge_flag(window, edge_amp, edge_cos, bypass):
    if bypass:
        return False
    return any(pair_steps(window[a], window[b], edge_amp, edge_cos) for a, b in OPPOSITE_PAIRS)


# Unmixing solver

CANDIDATE_SETS = {2: ("L", "A"), 3: ("L", "A", "R"), 4: ("L", "A", "R", "AR")}
PARTNER_ORDER = ("A", "R", "AR")


def dot(u, v):
    return u[0] * v[0] + u[1] * v[1] + u[2] * v[2] + u[3] * v[3]


def msb(m):
    return m.bit_length() - 1 if m > 0 else 0


def scale_shift(m):
    return max(0, msb(m) - 10)


def choose_partner(z, present):
    others = [name for name in PARTNER_ORDER if name in present]
    m_p = max([dot(z, z)] + [dot(present[name], present[name]) for name in others])
    s_p = scale_shift(m_p)
    best = None
    best_b = best_g = 0
    for name in others:
        c = present[name]
        b = dot(c, z)
        if b <= 0:
            continue
        b_scaled = b >> s_p
        g_scaled = dot(c, c) >> s_p
        if best is None or b_scaled * b_scaled * best_g > best_b * best_b * g_scaled:
            best, best_b, best_g = name, b_scaled, g_scaled
    return best, s_p


# Partner rules
# FALLBACK is the engine's rule. PROJECTION (the projection's choice alone), RESIDUAL and
# FIRST_KEPT stay selectable for the partner study, per call or through PARTNER_RULE. They judge
# only pairs with L and discard a pixel without L.
PROJECTION = "projection"
RESIDUAL = "residual"
FIRST_KEPT = "first_kept"
FALLBACK = "fallback"
PARTNER_RULES = (PROJECTION, RESIDUAL, FIRST_KEPT, FALLBACK)
PARTNER_RULE = FALLBACK


def pair_qualifies(z, first, second, threshold):
    """True when the pair is regular and its larger Cramer numerator holds a share of at least T."""
    terms = normal_equations(z, first, second)
    n_first, n_second, det = terms["n_L"], terms["n_P"], terms["det"]
    total = n_first + n_second
    return det > 0 and total > 0 and 256 * max(n_first, n_second) >= threshold * total


def pair_regular(z, first, second):
    return normal_equations(z, first, second)["det"] > 0


def even_shift(m):
    s = scale_shift(m)
    return s + (s & 1)


def single_qualifies(z, c):
    """True when z is a positive multiple of c at the solver's precision.

    Each self product has its own even shift and b_c half their sum, so a dim z keeps its
    bits beside a bright c. The floors can leave an exact multiple with G_cc G_zz up to
    b_c (b_c + 2), which the test allows.
    """
    b = dot(c, z)
    s_c, s_z = even_shift(dot(c, c)), even_shift(dot(z, z))
    g_cc, g_zz, b_c = dot(c, c) >> s_c, dot(z, z) >> s_z, b >> ((s_c + s_z) // 2)
    return b > 0 and g_cc * g_zz < (b_c + 1) * (b_c + 1)


def pairs_without_left(present):
    """Pairs of the first present non-left candidate with each later one."""
    others = [name for name in PARTNER_ORDER if name in present]
    return [(others[0], name) for name in others[1:]]


def qualified_partner(z, present, threshold, rule=FALLBACK):
    """First candidate whose pair with L qualifies.

    FALLBACK visits the projection's choice first and then the other candidates in the order
    A, R, AR. FIRST_KEPT visits them in that order alone.
    """
    projected, s_p = choose_partner(z, present)
    order = [name for name in PARTNER_ORDER if name in present]
    if rule == FALLBACK and projected is not None:
        order.remove(projected)
        order.insert(0, projected)

    for name in order:
        if pair_qualifies(z, present["L"], present[name], threshold):
            return name, s_p
    return None, s_p


# Study rules

def pair_terms(z, left, c, s):
    g_ll, g_cc, g_lc = dot(left, left) >> s, dot(c, c) >> s, dot(left, c) >> s
    b_l, b_c = dot(left, z) >> s, dot(c, z) >> s
    n_l = b_l * g_cc - b_c * g_lc
    n_c = b_c * g_ll - b_l * g_lc
    det = g_ll * g_cc - g_lc * g_lc
    return n_l, n_c, det


def residual_partner(z, present):
    """Candidate whose pair with L leaves the smallest residual, all pairs at one shift."""
    left = present["L"]
    others = [name for name in PARTNER_ORDER if name in present]
    m_p = max([dot(z, z), dot(left, left)] + [dot(present[name], present[name]) for name in others])
    s_p = scale_shift(m_p)

    eligible = []
    for name in others:
        n_l, n_c, det = pair_terms(z, left, present[name], s_p)
        if det > 0 and n_l + n_c > 0:
            eligible.append((name, abs(n_c), det))
    if not eligible:
        return None, s_p

    # The residual falls as n_c^2 / det_c rises. Both are cut to 11 bits by a common shift.
    t = scale_shift(max(max(n_c, det) for _, n_c, det in eligible))
    best, best_n, best_det = eligible[0][0], eligible[0][1] >> t, eligible[0][2] >> t
    for name, n_c, det in eligible[1:]:
        n_c, det = n_c >> t, det >> t
        if n_c * n_c * best_det > best_n * best_n * det:
            best, best_n, best_det = name, n_c, det
    return best, s_p


def normal_equations(z, left, partner):
    m = max(dot(left, left), dot(partner, partner), dot(z, z))
    s = scale_shift(m)
    terms = {
        "s": s,
        "G_LL": dot(left, left) >> s,
        "G_PP": dot(partner, partner) >> s,
        "G_LP": dot(left, partner) >> s,
        "b_L": dot(left, z) >> s,
        "b_P": dot(partner, z) >> s,
    }
    terms["n_L"] = terms["b_L"] * terms["G_PP"] - terms["b_P"] * terms["G_LP"]
    terms["n_P"] = terms["b_P"] * terms["G_LL"] - terms["b_L"] * terms["G_LP"]
    terms["det"] = terms["G_LL"] * terms["G_PP"] - terms["G_LP"] * terms["G_LP"]
    return terms


# Dominance rules: the base revision's, and the changed rule of the ECO revision, in which L
# wins ties and, with CTRL.LEFT_BIAS set, also wins within an eighth of n_P.
BASE = "base"
LEFT_BIAS = "left_bias"
RULES = (BASE, LEFT_BIAS)


def left_dominates(n_L, n_P, rule=BASE, left_bias=False):
    if rule == BASE:
        return n_L > n_P
    if rule != LEFT_BIAS:
        raise ValueError(f"unknown dominance rule {rule!r}")
    return n_L >= n_P or (left_bias and n_L + (n_P >> 3) >= n_P)


def decide(n_L, n_P, det, threshold, rule=BASE, left_bias=False):
    """Return 'L' or 'P' for the kept candidate, or None for a discard."""
    total = n_L + n_P
    if det <= 0 or total <= 0:
        return None
    winner = "L" if left_dominates(n_L, n_P, rule, left_bias) else "P"
    n_D = n_L if winner == "L" else n_P
    if 256 * n_D >= threshold * total:
        return winner
    return None


def solve_pixel(z, cands, threshold, num_candidates=3, rule=BASE, left_bias=False, partner_rule=None):
    present = {}
    for name in CANDIDATE_SETS[num_candidates]:
        entry = cands.get(name)
        if entry is not None and not entry[1]:
            present[name] = tuple(entry[0])

    partner_rule = partner_rule or PARTNER_RULE
    if partner_rule not in PARTNER_RULES:
        raise ValueError(f"unknown partner rule {partner_rule!r}")

    # "step" is the step of the partner choice that decided the pixel and "members" the
    # candidates it judged. The terms are those of the deciding pair, first member as L.
    result = {
        "class": DISCARDED, "value": tuple(z), "flag": True, "choice": "RAW",
        "partner": None, "s_p": None, "step": None, "members": None,
        "s": None, "G_LL": None, "G_PP": None, "G_LP": None,
        "b_L": None, "b_P": None, "n_L": None, "n_P": None, "det": None,
    }
    if partner_rule != FALLBACK:
        return study_solve(result, z, present, threshold, rule, left_bias, partner_rule)

    def keep(step, members, name):
        result.update(step=step, members=members, flag=False, value=present[name])
        result["class"] = RESOLVED
        result["choice"] = "L" if name == "L" else "P"
        if name != "L":
            result["partner"] = name
        return result

    def pair(step, first, second, dominance, bias):
        terms = normal_equations(z, present[first], present[second])
        result.update(terms)
        winner = decide(terms["n_L"], terms["n_P"], terms["det"], threshold, dominance, bias)
        if winner is None:
            result.update(step=step, members=(first, second))
            return result
        return keep(step, (first, second), first if winner == "L" else second)

    # Pairs with L, then L alone
    # A pair with L that qualifies decides the pixel even when the changed dominance rule
    # discards it. A single candidate is judged only where every pair before it is
    # singular, so that T decides wherever the normal equations can be solved.
    result["s_p"] = choose_partner(z, present)[1]
    others = [name for name in PARTNER_ORDER if name in present]
    if "L" in present:
        partner, _ = qualified_partner(z, present, threshold)
        if partner is not None:
            result["partner"] = partner
            return pair(1, "L", partner, rule, left_bias)
        singular = all(not pair_regular(z, present["L"], present[name]) for name in others)
        if singular and single_qualifies(z, present["L"]):
            return keep(2, ("L",), "L")

    # Without L
    pairs = pairs_without_left(present)
    for first, second in pairs:
        if pair_qualifies(z, present[first], present[second], threshold):
            return pair(3, first, second, BASE, False)
    if any(pair_regular(z, present[first], present[second]) for first, second in pairs):
        return result
    for name in others:
        if single_qualifies(z, present[name]):
            return keep(4, (name,), name)
    return result


def study_solve(result, z, present, threshold, rule, left_bias, partner_rule):
    """Partner rules of the study. Only the partner's pair with L is judged, and a pixel without L
    is discarded with the projection's choice reported."""
    if "L" not in present or partner_rule == PROJECTION:
        partner, s_p = choose_partner(z, present)
    elif partner_rule == RESIDUAL:
        partner, s_p = residual_partner(z, present)
    else:
        partner, s_p = qualified_partner(z, present, threshold, partner_rule)
    result.update(partner=partner, s_p=s_p)
    if "L" not in present or partner is None:
        return result

    terms = normal_equations(z, present["L"], present[partner])
    result.update(terms, step=1, members=("L", partner))
    winner = decide(terms["n_L"], terms["n_P"], terms["det"], threshold, rule, left_bias)
    if winner is not None:
        result["class"] = RESOLVED
        result["flag"] = False
        result["choice"] = winner
        result["value"] = present["L"] if winner == "L" else present[partner]
    return result


# Depth unit

ATAN = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)
WRAP_PAIRS = ((0, 0), (0, 1), (1, 1), (1, 2), (2, 2), (2, 3))
CORDIC_LIMIT = 1 << 17


def cordic(i, q):
    x, y, z = 4 * i, 4 * q, 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for k, step in enumerate(ATAN):
        if y >= 0:
            x, y, z = x + (y >> k), y - (x >> k), z + step
        else:
            x, y, z = x - (y >> k), y + (x >> k), z - step
        if not (-CORDIC_LIMIT <= x < CORDIC_LIMIT and -CORDIC_LIMIT <= y < CORDIC_LIMIT):
            raise OverflowError(f"CORDIC leaves 18 bits for ({i}, {q})")
    return z % 65536


def unwrap(theta1, theta2):
    best_s = best_e = None
    for n1, n2 in WRAP_PAIRS:
        a = theta1 + 65536 * n1
        b = theta2 + 65536 * n2
        e = 4 * a - 3 * b
        if best_e is None or abs(e) < abs(best_e):
            best_s, best_e = 4 * a + 3 * b, e
    return best_s, best_e


def depth(phasor, cls, range_scale, conf_min, unwrap_tol):
    i1, q1, i2, q2 = phasor
    s, e = unwrap(cordic(i1, q1), cordic(i2, q2))
    distance = min(65535, (s * range_scale) >> 20)
    conf = 0 if abs(e) > unwrap_tol else min(255, amplitude(phasor) >> 5)
    if conf < conf_min:
        cls = INVALID
    return distance, conf, cls


# Registers

ID = 0x000
CTRL = 0x004
STATUS = 0x008
FRAME_SIZE = 0x00C
LINE_PERIOD = 0x010
THRESHOLD = 0x014
EDGE = 0x018
RANGE_SCALE = 0x01C
CONFIDENCE = 0x020

RESET_VALUES = {
    ID: 0x4D504931,
    CTRL: 0x00000001,
    STATUS: 0x00000000,
    FRAME_SIZE: 0x01E00280,
    LINE_PERIOD: 0x0000077C,
    THRESHOLD: 0x0000009A,
    EDGE: 0x00600200,
    RANGE_SCALE: 0x00001388,
    CONFIDENCE: 0x20000004,
}

WRITE_MASKS = {
    CTRL: 0x00000003,
    FRAME_SIZE: 0x01FF03FF,
    LINE_PERIOD: 0x0000FFFF,
    THRESHOLD: 0x000000FF,
    EDGE: 0x00FF7FFF,
    RANGE_SCALE: 0x0000FFFF,
    CONFIDENCE: 0xFFFF00FF,
}

# CTRL.LEFT_BIAS exists only in the ECO revision.
CTRL_LEFT_BIAS = 1 << 2

STATUS_CONTRACT_ERR = 1 << 0
STATUS_CONFIG_ERR = 1 << 1
STATUS_BUSY = 1 << 2

SETTING_REGISTERS = (CTRL, FRAME_SIZE, LINE_PERIOD, THRESHOLD, EDGE, RANGE_SCALE, CONFIDENCE)


class FrameSettings:
    def __init__(self, registers):
        ctrl = registers[CTRL]
        self.enable = bool(ctrl & 1)
        self.bypass = bool(ctrl & 2)
        self.left_bias = bool(ctrl & CTRL_LEFT_BIAS)
        self.width = registers[FRAME_SIZE] & 0x3FF
        self.height = (registers[FRAME_SIZE] >> 16) & 0x1FF
        self.period = registers[LINE_PERIOD] & 0xFFFF
        self.threshold = registers[THRESHOLD] & 0xFF
        self.edge_amp = registers[EDGE] & 0x7FFF
        self.edge_cos = (registers[EDGE] >> 16) & 0xFF
        self.range_scale = registers[RANGE_SCALE] & 0xFFFF
        self.conf_min = registers[CONFIDENCE] & 0xFF
        self.unwrap_tol = (registers[CONFIDENCE] >> 16) & 0xFFFF

    def legal(self):
        return (4 <= self.width <= 640 and 2 <= self.height <= 480 and self.period % 2 == 0
                and 2 * self.width + 32 <= self.period <= 65534)


# Cycle-level engine

IDLE_OUTPUT = (0, 0, 0, 0, 0, 0)
OUTPUT_DELAY = 29
SUPPRESS_FROM = 3
FIRST_SAMPLE_AFTER_RISE = 3

# The bridge sees rst_n rise only a few pclk cycles later. The model takes 12 clk edges,
# and the cases keep every access well clear of that window.
BRIDGE_SEES_RELEASE = 12


class Frame:
    def __init__(self, start, settings, scan_mode=False):
        self.start = start
        self.settings = settings
        self.scan_mode = scan_mode
        self.width = settings.width
        self.height = settings.height
        self.period = settings.period
        self.end = start + (self.height + 1) * self.period + 32
        self.raw = [[None] * self.width for _ in range(self.height)]
        self.resolved = [[None] * self.width for _ in range(self.height)]

    def position(self, edge, offset=0):
        """Pixel (x, r) whose slot is at edge - offset, or None."""
        k = edge - self.start - offset
        if k < 0:
            return None
        r, rest = divmod(k, self.period)
        if r >= self.height or rest % 2 or rest // 2 >= self.width:
            return None
        return rest // 2, r


class Engine:
    def __init__(self, num_candidates=3, rule=BASE, partner_rule=None):
        if num_candidates not in CANDIDATE_SETS:
            raise ValueError("NUM_CANDIDATES is 2, 3 or 4")
        if rule not in RULES:
            raise ValueError(f"the dominance rule is one of {', '.join(RULES)}")
        if partner_rule is not None and partner_rule not in PARTNER_RULES:
            raise ValueError(f"the partner rule is one of {', '.join(PARTNER_RULES)}")
        self.num_candidates = num_candidates
        self.rule = rule
        self.partner_rule = partner_rule
        self.write_masks = dict(WRITE_MASKS)
        if rule == LEFT_BIAS:
            self.write_masks[CTRL] |= CTRL_LEFT_BIAS
        self.now = -1
        self.rst_n = False
        self.presetn = False
        self.scan_mode = False
        self.sample_from = 0
        self.bridge_from = 0
        self.stats = Counter()
        self.frame_log = []
        self.sof_edges = []
        self.status_set_edges = []
        self.violation_edges = []
        self.contract_set_edge = self.config_set_edge = None
        self._reset_core()

    def _reset_core(self):
        self.registers = dict(RESET_VALUES)
        self.contract_err = False
        self.config_err = False
        self.frame = None
        self.schedule = {}
        self.outputs = IDLE_OUTPUT

    # Resets and clocks

    def set_rst_n(self, level):
        """Drive rst_n a quarter period after the last clock edge."""
        if level and not self.rst_n:
            self.sample_from = self.now + FIRST_SAMPLE_AFTER_RISE
            self.bridge_from = self.now + BRIDGE_SEES_RELEASE
        if not level:
            self._reset_core()
        self.rst_n = bool(level)

    def set_presetn(self, level):
        self.presetn = bool(level)

    def set_scan_mode(self, level):
        """Drive scan_mode, with scan_en at 0, a quarter period after the last clock edge."""
        if self.frame is not None:
            raise ValueError(f"scan_mode changes at edge {self.now} inside the frame from edge {self.frame.start}")
        self.scan_mode = bool(level)

    def clock(self, in_valid=0, in_sof=0, in_eol=0, in_data=0):
        self.now += 1
        edge = self.now
        if not self.rst_n or edge < self.sample_from:
            self.outputs = IDLE_OUTPUT
            return self.outputs

        entry = self.schedule.pop(edge, None)
        if entry is None:
            self.outputs = IDLE_OUTPUT
        else:
            self.outputs = entry[0]
            self.stats[entry[1]] += 1
            if entry[0][5] == INVALID:
                self.stats["invalid"] += 1

        frame = self.frame
        if frame is not None and edge >= frame.end:
            self.frame = frame = None

        if frame is None:
            if in_valid and in_sof:
                self._start(edge, in_eol, in_data)
        else:
            self._check(frame, edge, in_valid, in_sof, in_eol, in_data)

        if self.frame is not None:
            position = self.frame.position(edge, self.frame.period + 2)
            if position is not None:
                self._process(self.frame, *position, edge)
        return self.outputs

    # Stream control

    def _start(self, edge, in_eol, in_data):
        self.sof_edges.append(edge)
        settings = FrameSettings(self.registers)
        if not settings.enable:
            return
        if not settings.legal():
            self.config_err = True
            self.config_set_edge = edge
            self.status_set_edges.append(edge)
            return
        # In scan test the resolved store's reads return its pending write word, which the
        # model does not follow, so it takes only frames in which no pixel is solved.
        if self.scan_mode and not settings.bypass:
            raise ValueError(f"frame at edge {edge} starts with scan_mode at 1 and CTRL.BYPASS clear")
        frame = Frame(edge, settings, self.scan_mode)
        self.frame = frame
        self.frame_log.append((edge, frame.width, frame.height, frame.period))
        if in_eol:
            self._violation(edge)
            return
        frame.raw[0][0] = unpack(in_data)

    def _check(self, frame, edge, in_valid, in_sof, in_eol, in_data):
        position = frame.position(edge)
        if position is None:
            if in_valid:
                self._violation(edge)
            return
        x, r = position
        if not in_valid or in_sof or bool(in_eol) != (x == frame.width - 1):
            self._violation(edge)
            return
        frame.raw[r][x] = unpack(in_data)

    def _violation(self, edge):
        self.contract_err = True
        self.contract_set_edge = edge
        self.status_set_edges.append(edge)
        self.violation_edges.append(edge)
        self.frame = None
        for due in [due for due in self.schedule if due >= edge + SUPPRESS_FROM]:
            del self.schedule[due]

    # Pixel pipeline

    def _process(self, frame, x, r, trigger):
        settings = frame.settings
        width, height = frame.width, frame.height
        raw = frame.raw
        sof, eol = int(x == 0 and r == 0), int(x == width - 1)

        # Scan test outside shift
        # The capture registers load the arriving pixel of the column, so the window's two
        # older rows repeat row r + 1. The last row is emitted with no arriving pixel.
        if frame.scan_mode:
            if r == height - 1:
                frame.resolved[r][x] = None
                self.schedule[trigger + OUTPUT_DELAY] = ((1, sof, eol, None, None, None), UNKNOWN)
                return
            raw = [raw[r + 1]] * height

        window = [raw[min(max(r + dy, 0), height - 1)][min(max(x + dx, 0), width - 1)]
                  for dy in (-1, 0, 1) for dx in (-1, 0, 1)]
        z = raw[r][x]

        if edge_flag(window, settings.edge_amp, settings.edge_cos, settings.bypass):
            above = frame.resolved[r - 1] if r > 0 else None
            cands = {
                "L": frame.resolved[r][x - 1] if x > 0 else None,
                "A": above[x] if above else None,
                "R": (raw[r][x + 1], False) if x < width - 1 else None,
                "AR": above[x + 1] if above and x < width - 1 else None,
            }
            result = solve_pixel(z, cands, settings.threshold, self.num_candidates,
                                 rule=self.rule, left_bias=settings.left_bias,
                                 partner_rule=self.partner_rule)
            cls, value, flag = result["class"], result["value"], result["flag"]
        else:
            cls, value, flag = PLAIN, z, False
        frame.resolved[r][x] = (value, flag)

        distance, conf, out_class = depth(value, cls, settings.range_scale,
                                          settings.conf_min, settings.unwrap_tol)
        word = (1, sof, eol, distance, conf, out_class)
        self.schedule[trigger + OUTPUT_DELAY] = (word, cls)

    # Register file

    def bridge_blocked(self):
        return not self.rst_n or self.now < self.bridge_from

    def _check_bridge(self):
        if not self.presetn:
            raise RuntimeError("APB access while presetn is low")

    def status(self):
        value = 0
        if self.contract_err:
            value |= STATUS_CONTRACT_ERR
        if self.config_err:
            value |= STATUS_CONFIG_ERR
        if self.frame is not None:
            value |= STATUS_BUSY
        return value

    def peek(self, addr):
        offset = addr & 0xFFC
        if offset == STATUS:
            return self.status()
        return self.registers.get(offset, 0)

    def read(self, addr):
        """Return (prdata, pslverr) of a read performed after the last clock edge."""
        self._check_bridge()
        if self.bridge_blocked() or (addr & 0xFFC) not in RESET_VALUES:
            return 0, True
        return self.peek(addr), False

    def write(self, addr, data):
        """Perform a write after the last clock edge and return pslverr."""
        self._check_bridge()
        offset = addr & 0xFFC
        if self.bridge_blocked() or offset not in RESET_VALUES:
            return True
        if offset == STATUS:
            if data & STATUS_CONTRACT_ERR and self.contract_set_edge != self.now:
                self.contract_err = False
            if data & STATUS_CONFIG_ERR and self.config_set_edge != self.now:
                self.config_err = False
        elif offset in self.write_masks:
            self.registers[offset] = data & self.write_masks[offset]
        return False
