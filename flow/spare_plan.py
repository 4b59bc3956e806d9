#!/usr/bin/env python3
"""Spare clusters of release 1.2: their places, flops and cells.

spare_plan.py LOGIC FREE MIX CLUSTERS PLACES REACH CENTRE_REACH MIN_FLOPS FIRST LAST FANOUT SITE ROW_HEIGHT

LOGIC holds every placed logic cell as name, x, y (um) and clock domain,
FREE the free stretches of each row as y, x1 and x2 (um), and MIX the cells
of a cluster as label, cell, width (um), kind (gate, flop or tie) and number
of inputs. The fewest clusters from FIRST up whose centres leave no logic cell
further than CENTRE_REACH are spread so that this distance is least, and
each is packed into the free sites around its centre. While a logic cell has
no whole cluster within REACH, a cluster centred on the farthest one is
added and packed first, up to LAST clusters. A logic cell with no free
stretch wide enough for the flop within REACH is left out of that rule and
listed in CLUSTERS_cramped.tsv. Each
cluster takes the domain that most of its cells have and one spare flop; the
clusters of a domain with fewer than MIN_FLOPS clusters share the missing
flops out. A cluster has a tie for every FANOUT inputs. CLUSTERS gets each
cluster and PLACES each cell with its lower-left corner in database units.
"""

import sys

import numpy


def read_logic(path):
    names, points, domains = [], [], []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["name", "x", "y", "domain"]:
            sys.exit(f"{path}: unexpected header {header}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"{path}: unreadable line {line!r}")
            names.append(fields[0])
            points.append((float(fields[1]), float(fields[2])))
            domains.append(fields[3])
    return names, numpy.array(points), domains


def read_free(path):
    stretches = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["y", "x1", "x2"]:
            sys.exit(f"{path}: unexpected header {header}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"{path}: unreadable line {line!r}")
            stretches.append(tuple(float(field) for field in fields))
    return numpy.array(stretches)


def nearest(points, centres):
    distance = ((points[:, None, :] - centres[None, :, :]) ** 2).sum(axis=2)
    return distance.argmin(axis=1), numpy.sqrt(distance.min(axis=1))


# first centres by farthest point, from the cell nearest the middle
def first_centres(points, count):
    start = ((points - points.mean(axis=0)) ** 2).sum(axis=1).argmin()
    centres = [points[start]]
    distance = ((points - points[start]) ** 2).sum(axis=1)
    for _ in range(1, count):
        far = distance.argmax()
        centres.append(points[far])
        distance = numpy.minimum(distance, ((points - points[far]) ** 2).sum(axis=1))
    return numpy.array(centres, dtype=float)


# Each round pulls every centre a shrinking step toward the farthest cell that
# it serves, which lowers the largest distance; the best round is kept.
# Each round pulls every centre a shrinking step toward the farthest cell that
# it serves, which lowers the largest distance; the best round is kept.
def cover(points, count, rounds=400):
    centres = first_centres(points, count)
    best_radius, best = None, None
    for round_index in range(rounds):
        owner, distance = nearest(points, centres)
        radius = distance.max()
        if best_radius is None or radius < best_radius - 1e-9:
            best_radius, best = radius, centres.copy()
        step = 0.15 * (1.0 - round_index / rounds)
        for index in range(count):
            served = numpy.flatnonzero(owner == index)
            if served.size:
                far = served[distance[served].argmax()]
                centres[index] += (points[far] - centres[index]) * step
    return best_radius, best


# Cells go one by one, in the order given, to the free place nearest their
# cluster's centre: the site-aligned spot of a free stretch that is wide
# enough, with its centre nearest the cluster's. The stretch is then split.
def pack(stretches, cells, centres, site, row_height):
    y_row = numpy.round(stretches[:, 0] * 1000).astype(int)
    x1 = numpy.round(stretches[:, 1] * 1000).astype(int)
    x2 = numpy.round(stretches[:, 2] * 1000).astype(int)
    site = int(round(site * 1000))
    half_row = int(round(row_height * 500))
    places = []
    for name, cluster, width in cells:
        width = int(round(width * 1000))
        centre_x, centre_y = (int(round(value * 1000)) for value in centres[cluster])
        fits = numpy.flatnonzero(x2 - x1 >= width)
        if not fits.size:
            sys.exit(f"no free stretch is {width / 1000:.3f} um wide for {name}")
        wanted = centre_x - width // 2
        left = numpy.clip(wanted, x1[fits], x2[fits] - width)
        left = x1[fits] + ((left - x1[fits]) // site) * site
        distance = (left + width / 2 - centre_x) ** 2 + (y_row[fits] - centre_y) ** 2
        best = fits[distance.argmin()]
        spot = left[distance.argmin()]
        places.append((name, spot, y_row[best] - half_row))
        # split the stretch around the cell
        rest = [(y_row[best], x1[best], spot), (y_row[best], spot + width, x2[best])]
        keep = numpy.ones(len(x1), dtype=bool)
        keep[best] = False
        y_row, x1, x2 = y_row[keep], x1[keep], x2[keep]
        for row, start, end in rest:
            if end > start:
                y_row, x1, x2 = numpy.append(y_row, row), numpy.append(x1, start), numpy.append(x2, end)
    return places


def read_table(path, header):
    with open(path) as table:
        found = table.readline().rstrip("\n").split("\t")
        if found != header:
            sys.exit(f"{path}: unexpected header {found}")
        rows = []
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"{path}: unreadable line {line!r}")
            rows.append(fields)
    return rows


# distance from one place to the nearest flop centre of each wide stretch
def flop_room_distance(roomy, width, place):
    x, y = place[0]
    centre_x = numpy.clip(x, roomy[:, 1] + width / 2, roomy[:, 2] - width / 2)
    return numpy.sqrt((centre_x - x) ** 2 + (roomy[:, 0] - y) ** 2)


# Logic cells with no room for a flop within reach can have no whole cluster
# within reach.
def without_room(points, roomy, width, reach):
    out = []
    for index, point in enumerate(points):
        if flop_room_distance(roomy, width, point[None, :]).min() > reach:
            out.append(index)
    return numpy.array(out, dtype=int)


def cluster_cells(index, flops, mix, fanout):
    cells, inputs = [], 0
    for label, master, width, kind, pins in mix:
        if kind == "gate":
            cells.append((f"spare_c{index:02d}_{label}", master, width, 0))
            inputs += pins
    flop = [entry for entry in mix if entry[3] == "flop"][0]
    for number in range(1, flops + 1):
        cells.append((f"spare_c{index:02d}_flop{number}", flop[1], flop[2], 2))
        inputs += flop[4]
    tie = [entry for entry in mix if entry[3] == "tie"][0]
    for number in range(1, -(-inputs // fanout) + 1):
        cells.append((f"spare_c{index:02d}_tie{number}", tie[1], tie[2], 1))
    # flops and ties first, then the gates from the widest
    return sorted(cells, key=lambda cell: (-cell[3], -cell[2]))


# The point of a domain with the largest share of its own domain among the
# points within the radius, where a cluster of its own will lead.
def domain_seed(points, domains, domain, radius=5.0):
    domains = numpy.asarray(domains)
    own = numpy.flatnonzero(domains == domain)
    best, best_share = None, -1.0
    for start in range(0, own.size, 256):
        chunk = own[start:start + 256]
        near = ((points[chunk, None, :] - points[None, :, :]) ** 2).sum(axis=2) <= radius * radius
        shares = (near & (domains == domain)[None, :]).sum(axis=1) / near.sum(axis=1)
        if shares.max() > best_share:
            best_share, best = shares.max(), chunk[shares.argmax()]
    return best, best_share


def leaders(points, domains, centres):
    domains = numpy.asarray(domains)
    owner, _ = nearest(points, centres)
    lead = set()
    for index in range(len(centres)):
        cells = numpy.flatnonzero(owner == index)
        if cells.size:
            names, counts = numpy.unique(domains[cells], return_counts=True)
            lead.add(str(names[counts.argmax()]))
    return lead


def plan(points, domains, stretches, mix, centres, targeted, min_flops, fanout, site, row_height):
    owner, _ = nearest(points, centres)
    cluster_domain, served = [], []
    for index in range(len(centres)):
        counts = {}
        for cell in numpy.flatnonzero(owner == index):
            counts[domains[cell]] = counts.get(domains[cell], 0) + 1
        served.append(sum(counts.values()))
        cluster_domain.append(max(sorted(counts), key=counts.get) if counts else "")
    # A domain's extra flops go first to its clusters with the most room
    # for a flop within 5 um of the centre.
    flop_width = [entry for entry in mix if entry[3] == "flop"][0][2]
    roomy = stretches[stretches[:, 2] - stretches[:, 1] >= flop_width]
    flops = [1] * len(centres)
    for domain in ("clk_tx", "clk_half", "clk_qtr", "aclk"):
        own = [index for index, name in enumerate(cluster_domain) if name == domain]
        if not own:
            sys.exit(f"no cluster lies in the region of {domain}")
        room = {index: int((flop_room_distance(roomy, flop_width, centres[index:index + 1]) <= 5.0).sum())
                for index in own}
        own.sort(key=lambda index: (-room[index], index))
        for turn in range(max(0, min_flops - len(own))):
            flops[own[turn % len(own)]] += 1

    # clusters added for a cell out of reach are packed first
    cells, masters = [], {}
    order = sorted(range(len(centres)), key=lambda index: (index not in targeted, index))
    for index in order:
        for name, master, width, _ in cluster_cells(index, flops[index], mix, fanout):
            cells.append((name, index, width))
            masters[name] = master
    places = pack(stretches, cells, {index: centre for index, centre in enumerate(centres)}, site, row_height)

    # farthest cell of the nearest whole cluster, for every logic cell
    members = {}
    for (name, index, width), (_, x, y) in zip(cells, places):
        members.setdefault(index, []).append((x / 1000 + width / 2, y / 1000 + row_height / 2))
    reach = numpy.full(len(points), numpy.inf)
    for cluster in members.values():
        cluster = numpy.array(cluster)
        farthest = numpy.sqrt(((points[:, None, :] - cluster[None, :, :]) ** 2).sum(axis=2)).max(axis=1)
        reach = numpy.minimum(reach, farthest)
    return {"centres": centres, "domains": cluster_domain, "flops": flops, "served": served,
            "places": places, "masters": masters, "reach": reach}


def read_mix(path):
    return [(row[0], row[1], float(row[2]), row[3], int(row[4]))
            for row in read_table(path, ["label", "master", "width", "kind", "inputs"])]


def main():
    (logic_path, free_path, mix_path, clusters_path, places_path, reach, centre_target, min_flops, first, last,
     fanout, site, row_height) = sys.argv[1:14]
    reach, centre_target = float(reach), float(centre_target)
    min_flops, first, last, fanout = int(min_flops), int(first), int(last), int(fanout)
    site, row_height = float(site), float(row_height)
    names, points, domains = read_logic(logic_path)
    if not names:
        sys.exit(f"{logic_path}: no logic cells")
    stretches = read_free(free_path)
    mix = read_mix(mix_path)

    flop_width = [entry for entry in mix if entry[3] == "flop"][0][2]
    roomy = stretches[stretches[:, 2] - stretches[:, 1] >= flop_width]
    cramped = without_room(points, roomy, flop_width, reach)
    judged = numpy.ones(len(points), dtype=bool)
    judged[cramped] = False
    print(f"spare plan: {cramped.size} logic cells have no room for a flop within {reach:.1f} um")

    # the fewest clusters whose centres are all within the centre reach
    for count in range(first, last + 1):
        centre_reach, centres = cover(points, count)
        if centre_reach <= centre_target:
            break
    else:
        sys.exit(f"{last} clusters leave a logic cell {centre_reach:.2f} um from the nearest centre")
    print(f"spare plan: {count} clusters, centres within {centre_reach:.2f} um")

    # A domain that leads in no cluster gets a cluster of its own where its
    # share is largest, packed first.
    targeted = set()
    for domain in ("clk_tx", "clk_half", "clk_qtr", "aclk"):
        if domain in leaders(points, domains, centres):
            continue
        seed, share = domain_seed(points, domains, domain)
        if seed is None:
            continue
        targeted.add(len(centres))
        centres = numpy.vstack([centres, points[seed]])
        print(f"spare plan: {domain} leads in no cluster, one more at ({points[seed][0]:.2f}, {points[seed][1]:.2f}) um,"
              f" {100 * share:.0f}% {domain} within 5 um")

    # A cell still out of reach once the clusters are packed gets a cluster
    # of its own, centred on it and packed first.
    while True:
        result = plan(points, domains, stretches, mix, centres, targeted, min_flops, fanout, site, row_height)
        over = numpy.flatnonzero(judged & (result["reach"] > reach))
        worst = result["reach"][judged].max()
        print(f"spare plan: {len(centres)} clusters, whole clusters within {worst:.2f} um of the cells with room"
              + (f", {result['reach'][cramped].max():.2f} um of the others" if cramped.size else ""))
        if not over.size:
            break
        if len(centres) >= last:
            sys.exit(f"{last} clusters leave a logic cell {worst:.2f} um from a whole cluster")
        farthest = over[result["reach"][over].argmax()]
        targeted.add(len(centres))
        centres = numpy.vstack([centres, points[farthest]])
    with open(clusters_path.replace(".tsv", "_cramped.tsv"), "w") as table:
        table.write("name\treach_um\n")
        for index in cramped:
            table.write(f"{names[index]}\t{result['reach'][index]:.2f}\n")

    with open(clusters_path, "w") as table:
        table.write("cluster\tx\ty\tdomain\tflops\tcells_served\n")
        for index, (x, y) in enumerate(result["centres"]):
            table.write(f"{index}\t{x:.3f}\t{y:.3f}\t{result['domains'][index]}\t{result['flops'][index]}"
                        f"\t{result['served'][index]}\n")
    with open(places_path, "w") as table:
        table.write("name\tmaster\tx\ty\n")
        for name, x, y in result["places"]:
            table.write(f"{name}\t{result['masters'][name]}\t{x}\t{y}\n")


if __name__ == "__main__":
    main()
