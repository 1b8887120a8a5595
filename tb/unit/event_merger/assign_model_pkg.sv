// Reference of the weighted assign tables: position map, periods and the window bound
package assign_model_pkg;

  localparam int ENTRIES = 64;

  function automatic int clamp_weight(input int weight);
    return weight < 1 ? 1 : weight > 16 ? 16 : weight;
  endfunction

  function automatic int clamp_length(input int length);
    return length < 1 ? 1 : length > ENTRIES ? ENTRIES : length;
  endfunction

  function automatic bit weighted(input int weight [ENTRIES]);
    for (int i = 0; i < ENTRIES; i++)
      if (weight[i] != 1) return 1;
    return 0;
  endfunction

  function automatic int period(input int length, input int weight [ENTRIES]);
    int total = 0;
    for (int i = 0; i < length; i++) total += weight[i];
    return total;
  endfunction

  // Earliest deadline first in position order: entry i is released at position p once
  // x(i) T < (p + 1) w(i), and of the released entries the one with the smallest (x(i) + 1) / w(i)
  // (lowest entry on a tie) takes the position.
  function automatic void build_map(input int length, input int weight [ENTRIES], ref int map [$]);
    int total, best;
    int picks [ENTRIES];
    bit released;
    total = period(length, weight);
    map.delete();
    for (int i = 0; i < ENTRIES; i++) picks[i] = 0;
    for (int p = 0; p < total; p++) begin
      best = -1;
      for (int i = 0; i < length; i++) begin
        released = picks[i] * total < (p + 1) * weight[i];
        if (released && (best < 0 || (picks[i] + 1) * weight[best] < (picks[best] + 1) * weight[i]))
          best = i;
      end
      picks[best]++;
      map.push_back(best);
    end
  endfunction

  // Entry of event n from a bank
  function automatic int entry_of(input longint unsigned event_number, input int length, input int weight [ENTRIES],
                                  ref int map [$]);
    longint unsigned total;
    int position;
    if (!weighted(weight)) return int'(event_number % longint'(length));
    total = longint'(period(length, weight));
    position = int'(event_number % total);
    return map[position];
  endfunction

  // Count of every entry in one period; "" when entry i < length takes exactly w(i) positions
  // and no other entry appears.
  function automatic string count_violation(input int map [$], input int length, input int weight [ENTRIES]);
    int count [ENTRIES];
    for (int i = 0; i < ENTRIES; i++) count[i] = 0;
    foreach (map[p]) begin
      if (map[p] < 0 || map[p] >= length) return $sformatf("position %0d holds entry %0d, length %0d", p, map[p], length);
      count[map[p]]++;
    end
    for (int i = 0; i < length; i++)
      if (count[i] != weight[i])
        return $sformatf("entry %0d takes %0d of %0d positions, weight %0d", i, count[i], map.size(), weight[i]);
    return "";
  endfunction

  // Most positions that a set of entries takes in any W consecutive positions of the repeating
  // map, checked against W s + 2k, where s is the set's weight share and k its entry count.
  // The most that one window of W holds is the largest c whose c consecutive occurrences
  // fit in W, so the bound is checked at the shortest window for every c, over three periods
  // so that windows up to two periods long are covered.
  function automatic string window_violation(input int map [$], input bit member [ENTRIES], input int weight [ENTRIES],
                                             input string what);
    int total, share, entries, found, shortest, span;
    int place [$];
    total = map.size();
    share = 0;
    entries = 0;
    for (int i = 0; i < ENTRIES; i++)
      if (member[i]) begin
        entries++;
        share += weight[i];
      end
    for (int lap = 0; lap < 3; lap++)
      foreach (map[p])
        if (map[p] >= 0 && map[p] < ENTRIES && member[map[p]]) place.push_back(lap * total + p);
    found = place.size() / 3;
    for (int c = 1; c <= 2 * found; c++) begin
      shortest = 3 * total;
      for (int j = 0; j < found; j++) begin
        span = place[j + c - 1] - place[j] + 1;
        if (span < shortest) shortest = span;
      end
      // c < W s / T + 2k, in integers
      if (longint'(total) * longint'(c - 2 * entries) >= longint'(shortest) * longint'(share))
        return $sformatf("%s: %0d positions in a window of %0d, bound %0d x %0d / %0d + %0d", what, c, shortest,
                         shortest, share, total, 2 * entries);
      if (c > shortest) return $sformatf("%s: %0d positions in a window of %0d", what, c, shortest);
    end
    return "";
  endfunction

  function automatic string entry_window_violation(input int map [$], input int length, input int weight [ENTRIES]);
    bit member [ENTRIES];
    string why;
    for (int i = 0; i < length; i++) begin
      for (int k = 0; k < ENTRIES; k++) member[k] = k == i;
      why = window_violation(map, member, weight, $sformatf("entry %0d (weight %0d of %0d)", i, weight[i], map.size()));
      if (why != "") return why;
    end
    return "";
  endfunction

  // Lag of every entry after every prefix of n positions, c(i) = n w(i) - T x(i) with x(i) picks,
  // which must stay strictly between -T and T.
  function automatic string balance_violation(input int map [$], input int length, input int weight [ENTRIES]);
    int total;
    int picks [ENTRIES];
    longint balance;
    total = map.size();
    for (int i = 0; i < ENTRIES; i++) picks[i] = 0;
    for (int n = 0; n <= total; n++) begin
      for (int i = 0; i < length; i++) begin
        balance = longint'(n) * weight[i] - longint'(total) * picks[i];
        if (balance <= -total || balance >= total)
          return $sformatf("entry %0d balance %0d after %0d positions, outside (-%0d, %0d)", i, balance, n, total, total);
      end
      if (n < total && map[n] >= 0 && map[n] < ENTRIES) picks[map[n]]++;
    end
    return "";
  endfunction

endpackage
