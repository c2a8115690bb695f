"""Free placement sites"""

import bisect
from dataclasses import dataclass

from .errors import ScanError


@dataclass
class Row:
    name: str
    x: int
    y: int
    site_width: int
    height: int
    count: int
    orient: str

    def site_of(self, x):
        return (x - self.x) // self.site_width

    def x_of(self, site):
        return self.x + site * self.site_width


class SiteMap:
    """Rows of a legal placement with the sites that cells and blockages hold.

    Coordinates are database units. Each row keeps its taken sites as sorted,
    disjoint intervals [start, end).
    """

    def __init__(self, placement, removed=()):
        self.dbu = placement["dbu"]
        self.core = placement["core"]
        self.rows = sorted((Row(row["name"], row["x"], row["y"], row["site_width"], row["site_height"],
                                row["count"], row["orient"]) for row in placement["rows"]),
                           key=lambda row: (row.y, row.x))
        self.tallest = max((row.height for row in self.rows), default=0)
        self.row_starts = [row.y for row in self.rows]
        pending = [[] for _ in self.rows]
        removed = set(removed)
        boxes = [box for name, box in placement["boxes"].items() if name not in removed]
        for box in boxes + list(placement["blockages"]):
            for index, start, end in self.sites_under(box):
                pending[index].append((start, end))

        # merge each row's intervals
        self.starts, self.ends = [], []
        for intervals in pending:
            merged = []
            for start, end in sorted(intervals):
                if merged and start <= merged[-1][1]:
                    merged[-1][1] = max(merged[-1][1], end)
                else:
                    merged.append([start, end])
            self.starts.append([item[0] for item in merged])
            self.ends.append([item[1] for item in merged])

    def sites_under(self, box):
        x_low, y_low, x_high, y_high = box
        first = bisect.bisect_left(self.row_starts, y_low - self.tallest)
        for index in range(first, len(self.rows)):
            row = self.rows[index]
            if row.y >= y_high:
                break
            if row.y + row.height <= y_low:
                continue
            start = max(0, (x_low - row.x) // row.site_width)
            end = min(row.count, -(-(x_high - row.x) // row.site_width))
            if end > start:
                yield index, start, end

    def gaps(self, index, low, high):
        """Free site runs [a, b) of a row that meet the window [low, high)."""
        starts, ends = self.starts[index], self.ends[index]
        count = self.rows[index].count
        position = bisect.bisect_right(ends, low)
        cursor = ends[position - 1] if position > 0 else 0
        while position < len(starts):
            if cursor >= high:
                return
            if starts[position] > cursor:
                yield cursor, starts[position]
            cursor = ends[position]
            position += 1
        if cursor < count and cursor < high:
            yield cursor, count

    def take(self, index, start, end):
        position = bisect.bisect_left(self.starts[index], start)
        self.starts[index].insert(position, start)
        self.ends[index].insert(position, end)

    def place(self, width, height, x, y, limit):
        """Origin and orientation of the free site nearest the centre (x, y).

        Returns None when no free run of sites lies within limit (Manhattan,
        centre to centre) of the centre.
        """
        best = None
        order = sorted(range(len(self.rows)), key=lambda i: abs(self.rows[i].y + self.rows[i].height / 2.0 - y))
        for index in order:
            row = self.rows[index]
            dy = abs(row.y + row.height / 2.0 - y)
            if dy > limit or (best is not None and dy >= best[0]):
                break
            if row.height != height or row.y < self.core[1] or row.y + height > self.core[3]:
                continue
            sites = -(-width // row.site_width)
            target = int(round((x - width / 2.0 - row.x) / row.site_width))
            span = int(limit // row.site_width) + sites + 1
            for start, end in self.gaps(index, target - span, target + span):
                if end - start < sites:
                    continue
                site = min(max(target, start), end - sites)
                origin = row.x_of(site)
                if origin < self.core[0] or origin + sites * row.site_width > self.core[2]:
                    continue
                distance = abs(origin + width / 2.0 - x) + dy
                if distance <= limit and (best is None or distance < best[0]):
                    best = (distance, index, site, sites)
        if best is None:
            return None
        _, index, site, sites = best
        self.take(index, site, site + sites)
        row = self.rows[index]
        return row.x_of(site), row.y, row.orient


def place_new_cells(edits, placement, masters, limit_um, progress=print):
    """Move every add_cell edit to the free legal site nearest its requested centre.

    Cells that the same edits remove free their sites first. Raises
    ScanError, before anything is written, when a cell finds no site.
    """
    removed = {edit["inst"] for edit in edits.edits if edit["op"] == "remove_cell"}
    sites = SiteMap(placement, removed)
    dbu = sites.dbu
    limit = limit_um * dbu
    moved = []
    for edit in edits.edits:
        if edit["op"] != "add_cell":
            continue
        master = masters.get(edit["master"])
        if master is None:
            raise ScanError("master %s of new cell %s is unknown to the database" % (edit["master"], edit["inst"]))
        width = int(round(master.width_um * dbu))
        height = int(round(master.height_um * dbu))
        x = edit["x_um"] * dbu
        y = edit["y_um"] * dbu
        found = sites.place(width, height, x, y, limit)
        if found is None:
            raise ScanError("no free site for %s (%s) within %.1f um of (%.2f, %.2f); the database is left "
                            "as it was" % (edit["inst"], edit["master"], limit_um, edit["x_um"], edit["y_um"]))
        origin_x, origin_y, _ = found
        edit["x_um"] = (origin_x + width / 2.0) / dbu
        edit["y_um"] = (origin_y + height / 2.0) / dbu
        moved.append(abs(edit["x_um"] - x / dbu) + abs(edit["y_um"] - y / dbu))
    if moved:
        progress("%d new cells placed in free sites, %.2f um from their nets' point at most"
                 % (len(moved), max(moved)))
    return moved
