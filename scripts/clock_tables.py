"""Reader for the tables that clock_timing.tcl writes, one for each mode and corner."""

from dataclasses import dataclass, field


class TableError(Exception):
    pass


@dataclass
class Sink:
    clock: str
    pin: str
    cell: str
    place: str
    late: float
    early: float


@dataclass
class Path:
    role: str
    launch: str
    capture: str
    start: str
    start_clock_pin: str
    end_pin: str
    end_clock_pin: str
    setup_slack: float | None
    hold_slack: float | None

    @property
    def end(self):
        return self.end_pin.rsplit("/", 1)[0]

    @property
    def is_scan_link(self):
        return self.end_pin.endswith("/SI")


@dataclass
class Table:
    file: str
    header: dict
    periods: dict = field(default_factory=dict)
    sinks: dict = field(default_factory=dict)
    paths: list = field(default_factory=list)

    @property
    def mode(self):
        return self.header["mode"]

    @property
    def corner(self):
        return self.header["corner"]

    def arrival(self, clock, pin):
        sink = self.sinks.get(clock, {}).get(pin)
        if sink is None:
            raise TableError(f"{self.file}: no arrival of {clock} at {pin}")
        return sink.late


def slack(text, file, number):
    if text == "none":
        return None
    try:
        return float(text)
    except ValueError:
        raise TableError(f"{file}:{number}: slack {text!r}") from None


def read_table(file):
    """Reads one table; a line that doesn't parse, or a table without its end line, is an error."""
    try:
        lines = open(file).read().splitlines()
    except OSError as error:
        raise TableError(f"cannot read {file}: {error.strerror}") from None
    if not lines:
        raise TableError(f"{file}: empty")

    fields = lines[0].split("\t")
    if fields[0] != "mode" or len(fields) % 2:
        raise TableError(f"{file}:1: not a clock table header")
    table = Table(file, dict(zip(fields[0::2], fields[1::2])))

    ended = False
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        kind = fields[0]
        try:
            if ended:
                raise ValueError
            if kind == "clock" and len(fields) == 3:
                table.periods[fields[1]] = float(fields[2])
                table.sinks.setdefault(fields[1], {})
            elif kind == "sink" and len(fields) == 7:
                sink = Sink(fields[1], fields[2], fields[3], fields[4], float(fields[5]), float(fields[6]))
                if sink.place not in ("tree", "ahead") or sink.clock not in table.periods:
                    raise ValueError
                table.sinks[sink.clock][sink.pin] = sink
            elif kind == "path" and len(fields) == 10:
                table.paths.append(Path(*fields[1:8], slack(fields[8], file, number), slack(fields[9], file, number)))
            elif kind == "end" and len(fields) == 1:
                ended = True
            else:
                raise ValueError
        except ValueError:
            raise TableError(f"{file}:{number}: cannot parse {line!r}") from None
    if not ended:
        raise TableError(f"{file}: table ends early")
    return table


def register_name(name):
    """Register name as in the RTL: the synthesis suffix of the cell name goes."""
    return name.split("$_", 1)[0]
