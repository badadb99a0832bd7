"""Reference model of the Abelia-SC superclusterer, bit-exact on the output words."""

from dataclasses import dataclass, field

STRIPS = 8
STRIP_DEPTH = 32
MAX_SEEDS = 16
BEAT_WORDS = 4

KIND_IDLE = 0
KIND_CLUSTER = 1
KIND_END = 2
KIND_CONFIG = 3

ADDRESS_THRESHOLD = 0x00
ADDRESS_EDGE_FIRST = 0x01
ADDRESS_EDGE_LAST = 0x07
ADDRESS_WINDOW = 0x08
ADDRESS_ROAD_FIRST = 0x40
ADDRESS_ROAD_LAST = 0x7F

PHI_MAX = 4095


def field_of(word, low, width):
    return (word >> low) & ((1 << width) - 1)


# Input words

@dataclass(frozen=True)
class Cluster:
    et: int
    phi: int
    eta: int
    strip: int


def cluster_word(cluster, flags=0):
    return (cluster.et
            | cluster.phi << 14
            | cluster.eta << 26
            | cluster.strip << 35
            | KIND_CLUSTER << 38
            | flags << 40)


def end_word(tag, junk=0):
    # Bits other than the tag and the kind are ignored, so junk may fill them.
    junk &= ~((0xFF) | (0x3 << 38))
    return tag | KIND_END << 38 | junk


def config_word(address, data, junk=0):
    junk &= ~((0xFFFFFF) | (0x3 << 38))
    return data | address << 16 | KIND_CONFIG << 38 | junk


def idle_word(junk=0):
    return junk & ~(0x3 << 38)


def decode_cluster(word):
    return Cluster(et=field_of(word, 0, 14),
                   phi=field_of(word, 14, 12),
                   eta=field_of(word, 26, 9),
                   strip=field_of(word, 35, 3))


def word_kind(word):
    return field_of(word, 38, 2)


# Configuration registers

def reset_road(bin_index, distance):
    near = 8 + 4 * distance - bin_index
    far = 16 + 16 * distance - 2 * bin_index
    return near, far


@dataclass
class Config:
    threshold: int = 20
    edges: list = field(default_factory=lambda: [40, 60, 80, 120, 160, 240, 400])
    window: int = 12
    road: list = field(default_factory=lambda: [
        [reset_road(b, d) for d in range(STRIPS)] for b in range(8)])

    def copy(self):
        return Config(threshold=self.threshold,
                      edges=list(self.edges),
                      window=self.window,
                      road=[list(row) for row in self.road])

    def write(self, address, data):
        if address == ADDRESS_THRESHOLD:
            self.threshold = data & 0x3FFF
        elif ADDRESS_EDGE_FIRST <= address <= ADDRESS_EDGE_LAST:
            self.edges[address - ADDRESS_EDGE_FIRST] = data & 0x3FFF
        elif address == ADDRESS_WINDOW:
            self.window = data & 0x1FF
        elif ADDRESS_ROAD_FIRST <= address <= ADDRESS_ROAD_LAST:
            entry = address - ADDRESS_ROAD_FIRST
            self.road[entry // 8][entry % 8] = (data & 0xFF, data >> 8 & 0xFF)

    def energy_bin(self, et):
        return sum(1 for edge in self.edges if et >= edge)


def road_address(bin_index, distance):
    return ADDRESS_ROAD_FIRST + 8 * bin_index + distance


def road_data(near, far):
    return near | far << 8


# Events from the input stream

@dataclass
class Event:
    strips: list
    dropped: bool
    tag: int
    config: Config


class StripWriter:
    """Splits a word stream into events the way the input stage stores them."""

    def __init__(self):
        self.config = Config()
        self.events = []
        self._open_event()

    def _open_event(self):
        self.strips = [[] for _ in range(STRIPS)]
        self.dropped = False

    def beat(self, words):
        strips_in_beat = set()
        for word in words:
            kind = word_kind(word)
            if kind == KIND_CLUSTER:
                cluster = decode_cluster(word)
                if cluster.strip in strips_in_beat:
                    self.dropped = True
                elif len(self.strips[cluster.strip]) >= STRIP_DEPTH:
                    self.dropped = True
                else:
                    self.strips[cluster.strip].append(cluster)
                strips_in_beat.add(cluster.strip)
            elif kind == KIND_END:
                self.events.append(Event(strips=self.strips,
                                         dropped=self.dropped,
                                         tag=field_of(word, 0, 8),
                                         config=self.config.copy()))
                self._open_event()
            elif kind == KIND_CONFIG:
                self.config.write(field_of(word, 16, 8), field_of(word, 0, 16))


def events_of(beats):
    writer = StripWriter()
    for words in beats:
        writer.beat(words)
    return writer.events


# Algorithm

def pick_seeds(strips, threshold):
    heads = [0] * STRIPS
    seeds = []
    while len(seeds) < MAX_SEEDS:
        best_strip = None
        for strip in range(STRIPS):
            if heads[strip] >= len(strips[strip]):
                continue
            et = strips[strip][heads[strip]].et
            if best_strip is None or et > strips[best_strip][heads[best_strip]].et:
                best_strip = strip
        if best_strip is None:
            break
        if strips[best_strip][heads[best_strip]].et <= threshold:
            break
        seeds.append((best_strip, heads[best_strip]))
        heads[best_strip] += 1
    return seeds


def road_test(seed, satellite, config):
    near, far = config.road[config.energy_bin(seed.et)][abs(satellite.strip - seed.strip)]
    dphi = satellite.phi - seed.phi
    in_eta = abs(satellite.eta - seed.eta) <= config.window
    positive = in_eta and -near <= dphi <= far
    negative = in_eta and -far <= dphi <= near
    return positive, negative


def clip(value, low, high):
    return max(low, min(high, value))


def rounded_quotient(numerator, denominator):
    quotient = (2 * abs(numerator) + denominator) // (2 * denominator)
    return -quotient if numerator < 0 else quotient


@dataclass
class Supercluster:
    energy: int = 0
    phi: int = 0
    eta: int = 0
    strip: int = 0
    sign: int = 0
    rank: int = 0
    empty: int = 0
    dropped: int = 0
    last: int = 0
    tag: int = 0

    def word(self):
        return (self.energy
                | self.phi << 22
                | self.eta << 34
                | self.strip << 43
                | self.sign << 46
                | self.rank << 47
                | self.empty << 51
                | self.dropped << 52
                | self.last << 53
                | self.tag << 54)


def superclusters(event):
    config = event.config
    picks = pick_seeds(event.strips, config.threshold)
    seeds = [event.strips[strip][index] for strip, index in picks]
    picked = set(picks)
    dropped = int(event.dropped)

    if not seeds:
        return [Supercluster(empty=1, dropped=dropped, last=1, tag=event.tag)]

    sums = [{"energy": [0, 0], "weighted": [0, 0]} for _ in seeds]

    # Claims, in rank order
    for strip in range(STRIPS):
        for index, satellite in enumerate(event.strips[strip]):
            if (strip, index) in picked:
                continue
            for rank, seed in enumerate(seeds):
                positive, negative = road_test(seed, satellite, config)
                if not (positive or negative):
                    continue
                offset = clip(satellite.phi - seed.phi, -256, 255)
                for sign, inside in enumerate((positive, negative)):
                    if inside:
                        sums[rank]["energy"][sign] += satellite.et
                        sums[rank]["weighted"][sign] += satellite.et * offset
                break

    results = []
    for rank, seed in enumerate(seeds):
        energy = [total + seed.et for total in sums[rank]["energy"]]
        sign = 0 if energy[0] >= energy[1] else 1
        weighted = sums[rank]["weighted"][sign]
        phi = clip(seed.phi + rounded_quotient(weighted, energy[sign]), 0, PHI_MAX)
        results.append(Supercluster(energy=energy[sign] & 0x3FFFFF,
                                    phi=phi,
                                    eta=seed.eta,
                                    strip=seed.strip,
                                    sign=sign,
                                    rank=rank,
                                    dropped=dropped,
                                    last=int(rank == len(seeds) - 1),
                                    tag=event.tag))
    return results


def output_words(beats):
    """Expected supercluster words, one list per event, for a stream of beats."""
    return [[result.word() for result in superclusters(event)]
            for event in events_of(beats)]
