class TraceFormatError(Exception):
    pass


class Trace:
    """Clock edges of both domains in time order.

    Each edge is (kind, time, inputs, outputs, probes, line). Kind is "C" for clk and "R" for
    ring_clk. The groups map port names to integers sampled just before the edge; probes are
    the slices' own ports, present in clk edges only.
    """

    def __init__(self, path):
        self.path = path
        self.columns = {}
        self.comment = []

    def parameters(self):
        """Names and values from the comment lines at the top, such as "# QUEUE_DEPTH 32"."""
        values = {}
        with open(self.path) as trace:
            for line in trace:
                if not line.startswith("#"):
                    break
                fields = line[1:].split()
                if len(fields) == 2 and fields[1].isdigit():
                    values[fields[0]] = int(fields[1])
        return values

    def _header(self, line, number):
        fields = line[2:].split()
        if not fields or fields[0] != "time" or "|" not in fields:
            raise TraceFormatError(f"{self.path}:{number}: bad column header")
        groups = [[]]
        for field in fields[1:]:
            if field == "|":
                groups.append([])
            else:
                groups[-1].append(field)
        if len(groups) == 2:
            groups.append([])
        if len(groups) != 3:
            raise TraceFormatError(f"{self.path}:{number}: too many column groups")
        self.columns[line[1]] = groups

    def edges(self):
        last_time = -1
        with open(self.path) as trace:
            for number, line in enumerate(trace, 1):
                if line.startswith("#C") or line.startswith("#R"):
                    self._header(line, number)
                    continue
                if line.startswith("#"):
                    self.comment.append(line[1:].strip())
                    continue
                fields = line.split()
                if not fields:
                    continue
                kind = fields[0]
                if kind not in self.columns:
                    raise TraceFormatError(f"{self.path}:{number}: edge kind {kind!r} has no header")
                names = self.columns[kind]
                values = fields[2:]
                groups = []
                position = 0
                try:
                    for index, group in enumerate(names):
                        if index > 0 and (group or position < len(values)):
                            if values[position] != "|":
                                raise IndexError
                            position += 1
                        groups.append(dict(zip(group, (int(text, 16) for text in values[position:position + len(group)]))))
                        if len(groups[-1]) != len(group):
                            raise IndexError
                        position += len(group)
                    if position != len(values):
                        raise IndexError
                    time = int(fields[1])
                except IndexError:
                    raise TraceFormatError(f"{self.path}:{number}: fields do not match the header") from None
                except ValueError as error:
                    raise TraceFormatError(f"{self.path}:{number}: {error}") from None
                if time <= last_time:
                    raise TraceFormatError(f"{self.path}:{number}: time {time} is not after {last_time}")
                last_time = time
                yield kind, time, groups[0], groups[1], groups[2], number
